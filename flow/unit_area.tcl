yosys -import

set top $::env(TOP)
set stage $::env(STAGE_DIR)
set sources $::env(RTL_FILES)
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]

# the whole design as in synth.tcl, with the tracking unit's modules kept apart for counting
read_slang -v $primitives --keep-hierarchy --top $top {*}$sources
hierarchy -check -top $top
setattr -mod -set keep_hierarchy 1 bf_tracker* bf_delay_line* bf_tx_term* bf_loader* bf_sram_1024x18* bf_clock_gate*

synth_ecp5 -nowidelut -top $top
tee -q -o $stage/unit_stat.txt stat
