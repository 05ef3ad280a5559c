# ------------------------------------------------------------------------------
# func90.sdc  Constraints of the 90 Hz refresh mode
# ------------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]
set rtc_pixel_clock pix_90

source $constraints_dir/clocks.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Functional mode: the test clock muxes pass the functional clocks and the
# reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

# Functional mode: every scan register loads its D input.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/pixel_mux.sdc

source $constraints_dir/environment.sdc

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $constraints_dir/axi.sdc
source $constraints_dir/pixel.sdc
source $constraints_dir/ring.sdc
source $constraints_dir/resets.sdc
source $constraints_dir/scan_idle.sdc
source $constraints_dir/crossings.sdc
