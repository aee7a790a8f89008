source [file join [file dirname [info script]] load.tcl]

# TIMING MODEL
# The constraints as read are kept beside the model, so that the driving cells can be seen
# to be absent.
write_sdc $::env(VIEWS_SDC_OUT)
write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIBERTY)
