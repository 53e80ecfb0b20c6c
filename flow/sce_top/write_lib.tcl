# Top timing view at one corner, from the routed top and its extracted parasitics
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The SPEF is read again after the SDC because OpenSTA times a load set after it wrongly until then.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The model would otherwise carry the input driver of the SDC and the clock's source latency into
# every arc, and the chip's own drivers stand in front of it.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sce_top_$::env(VIEW_CORNER) -cell_name sce_top $::env(VIEW_OUT)
