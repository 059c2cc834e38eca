# Nantes-VMA build and checks.
SHELL := /bin/bash
.DEFAULT_GOAL := all

THREADS ?= 8
export THREADS

include flow/flow.mk
include model/model.mk

.PHONY: all test signoff-function signoff-early

all: bank-place top-place

# CHECKS RUN ON EVERY LANDING
test:
	bash tests/ci.sh

signoff-function:
	signoff run signoff/vma_bank.toml --only lock,design,bench -j $(THREADS) --out build/signoff/function_vma_bank
	signoff run signoff/vma.toml --only lock,design,bench -j $(THREADS) --out build/signoff/function_vma
