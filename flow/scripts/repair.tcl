source [file dirname [info script]]/common.tcl
read_stage 3_3_scan_stitch

# tie cells
# Synthesis leaves one TIEHIx1 for 268 pins across the die and one TIELOx1
# for 12, so every load gets a tie cell beside it.
repair_tie_fanout -separation 0.5 -max_fanout 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 -max_fanout 1 TIELOx1_ASAP7_75t_L/L
estimate_parasitics -placement

# port buffers
# buffer_ports passes over scan_en, which func holds at 0 by case analysis.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net [[[[block] findBTerm scan_en] getNet] getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_input

repair_design -slew_margin 10 -cap_margin 10
report_corner_slack

# Setup only, bounded, because the clock tree changes every arrival. Hold is
# repaired once the tree is built, against propagated clocks.
repair_timing -setup -setup_margin $placement_setup_margin -max_passes $placement_repair_passes
report_corner_slack

write_stage 3_4_repair
