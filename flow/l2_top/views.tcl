# views of the top

# The top's constraints bound the register paths between clk and hclk with
# clock-to-clock exceptions, which a timing model leaves out since it keeps
# only the port paths. The hook lets the model be written regardless.
source $::env(FLOW_DIR)/common.tcl
hook views_settings
source $::env(FLOW_DIR)/views.tcl
