# ------------------------------------------------------------------------------
# func90.sdc  90 Hz mode of the 1.05 GHz speed grade
# ------------------------------------------------------------------------------

set rtc_grade_dir [file dirname [info script]]
source [file join $rtc_grade_dir grade.sdc]
source [file join [file dirname $rtc_grade_dir] func90.sdc]
