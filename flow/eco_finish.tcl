# ===========================================================================
# eco_finish.tcl -- revision 0x02 database, netlists and antenna check
# ===========================================================================

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]

# The spliced DEF is the layout of revision 0x02. It is read in the same way
# as the release 1.4 flow reads its own, and saved as a final stage in the
# ECO's folder, so that extraction, timing and views run on it unchanged.
load_views
read_def $eco_dir/final/$design.def

set final   $eco_dir/final
set reports $final/reports
file mkdir $reports

# Spare cells, their tie nets, the revision cells and the new nets held again,
# since the DEF does not carry the hold
set held_cells [get_cells {spare_g* u_reg_port.u_reg_file.u_revision.*}]
set held_nets  [get_nets {spare_g*_low_* eco_* u_reg_port.u_reg_file.u_revision.*}]
set_dont_touch $held_cells
set_dont_touch $held_nets
puts "ECO FINISH held [llength $held_cells] cells and [llength $held_nets] nets"

check_placement -verbose
check_antennas -report_file $reports/antenna.rpt

write_db $final/$design.odb
write_verilog $final/$design.v
write_verilog -remove_cells $fill_cells $final/$design.netlist.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $final/$design.power.v
