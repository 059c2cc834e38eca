source flow/sdc/vma.sdc

# Deliberate limit of 5 ps on every clock path, which no tree meets.
set_max_transition 5 -clock_path [all_clocks]
