# ============================================================================
# final_report.tcl : supply layer resistance for the flow's own analysis
# ============================================================================
# The platform gives M8 and M9 no resistance, and the drop analysis stops on
# them. These are the extraction rules' figures, in the platform's units.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
