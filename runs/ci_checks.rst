CI checks on bad inputs
=======================

``make ci-flow`` takes the bank through global placement and then reads the
checkpoint in three sessions, one for each of the flow, func and shift modes.
Each session fails on a constraint that matches nothing, an unconstrained
endpoint or a port without a delay, an illegal macro, or a supply pin that is
not on a supply net. ``make check-floorplan`` holds the placed bank to the
floorplan and scan targets. Every check was run once on a bad input from
``tests/cases/`` and failed as intended. The runs below are on the bank
checkpoints of this session.

ci-flow
-------

The SDC cases replace the committed constraints through ``CI_SDC``, and the
layout cases replace the checkpoint through ``CI_ODB`` after
``tests/cases/ci_bad_layout.tcl`` has written them.

.. list-table::
   :header-rows: 1

   * - case
     - command
     - what ci-flow printed
   * - one write bit without an input delay
     - ``CI_SDC=tests/cases/ci_unconstrained.sdc make ci-flow``
     - ``FAIL constrained/flow: There is 1 input port missing set_input_delay. wr_data[3]``
       and ``There is 1 unconstrained endpoint. sram_write_data[3]$_DFF_P_/D``
   * - a load on a misspelled bus
     - ``CI_SDC=tests/cases/ci_nomatch.sdc make ci-flow``
     - ``FAIL sdc/flow: [WARNING STA-0366] port 'po_dta*' not found.``
   * - SRAM quarter-turned
     - ``CI_ODB=build/vma_bank/cases/macro_turned.odb make ci-flow``
     - ``FAIL macro/u_sram.u_ram: orientation R90`` and ``outside the core``
   * - a buffer cut from VDD
     - ``CI_ODB=build/vma_bank/cases/supply_open.odb make ci-flow``
     - ``FAIL supply/_10319_: VDD unconnected``

Each of these runs stopped with ``ci-flow: flow mode failed (exit 1)`` and a
non-zero exit from make. On the committed inputs all three modes pass, for
example ``ci: shift mode, 15496 supply pins, 1 macros, 0 failures``.

Note that the supply case is not made up. The first global placements left
666 supply pins of the placer's new buffers unconnected, and ci-flow caught
them. Every stage that adds cells now runs ``global_connect`` before it
writes its checkpoint.

The shift mode has one known gap of the timer. OpenSTA passes no clock edge
through a clock gate whose SE pin is held at 1, so in shift it lists the
registers behind the gates, and the paths that end at or start from them, as
untimed (1,280 endpoints in the bank). ci-flow counts them in a note and
fails on every other endpoint. Sign-off times them in its own sessions.

check-floorplan
---------------

``tests/cases/floorplan_bad.tcl`` writes a copy of the placed bank with the
SRAM in MY, ``po_data[0]`` moved to the inner edge, a buffer moved into the
SRAM keep-out and one scan flop's SE on a net of its own. Run as
``CHECK_ODB=build/vma_bank/cases/floorplan_bad.odb LEVEL=vma_bank openroad
-exit flow/check_floorplan.tcl``, it gave::

   floorplan: FAIL orientation/u_sram.u_ram: MY, the setting is MX
   floorplan: FAIL edge/u_sram.u_ram: its back is 22.40 um from the west edge, ...
   floorplan: FAIL keep_out/u_sram.u_ram: 138 cells inside the keep-out ...
   floorplan: FAIL pins/sides: 1 on the wrong side {po_data[0] (south, not north)}
   floorplan: FAIL scan/enable: 1 scan flops whose SE is not on scan_en
   floorplan: vma_bank, 5 failures

and exited with 1. The MY turn also moves the SRAM's outline over the logic,
which is why 138 cells show in the keep-out. On the committed flow the bank
passes every item, and the chains are reported as not stitched yet, which is
not a failure until the stitching stage exists.

Not covered
-----------

The top level is not part of ci-flow, and ``make check-floorplan-top`` was
run only on the top's placed database of this session, not on a bad input.
