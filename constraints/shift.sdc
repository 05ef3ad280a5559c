# ------------------------------------------------------------------------------
# shift.sdc  Constraints of the scan shift mode
# ------------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

source $constraints_dir/clock_scan.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Test mode: every test clock mux passes scan_clk, the glitch-free mux
# passes its input 0 and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Shift: every scan register loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# The resets stay released while the chains shift. They reach the
# falling-edge registers of the glitch-free mux, which a half-period input
# budget would not meet.
set_case_analysis 1 [get_ports rst_*_n]

source $constraints_dir/environment.sdc

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $constraints_dir/scan.sdc
