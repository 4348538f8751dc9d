source flow/lib/common.tcl
source flow/lib/corners.tcl

# STAGE FIGURES
# The stage's database is timed again in the main mode, after the last repair of another
# mode, and saved under the stage's name.
read_db $out/$::env(FIGURES_INPUT).odb
read_corner_views {SS FF}
set ::clock_tree_built 1
load_timing $::env(SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_stage $::env(FIGURES_OUTPUT)

source flow/lib/report.tcl
report_stage $::env(FIGURES_STAGE)
report_corners $::env(FIGURES_STAGE)
