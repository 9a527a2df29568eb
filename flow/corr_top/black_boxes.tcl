# ----------------------------------------------------------------
# black_boxes.tcl
# Top synthesis with tiles and SRAMs as black boxes
# ----------------------------------------------------------------

yosys -import

source flow/scripts/platform.tcl
source $::env(DESIGN_DIR)/design.tcl
source $::env(DESIGN_DIR)/synth.tcl

# The read_slang step imports every module already in the design as an
# instantiable black box, so the macro views are read ahead of the RTL.
foreach library $synth_black_boxes {
  read_liberty -lib $library
}

source flow/yosys/synth.tcl
