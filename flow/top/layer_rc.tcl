# Platform wire RC, plus M8 and M9 for the mesh

source $::env(PLATFORM_DIR)/setRC.tcl

# Values from the platform's extraction rules. Without them the power
# analysis stops on M8 and M9 (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
