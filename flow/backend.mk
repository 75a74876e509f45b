# every stage
# The stock metric reports are left out, because the hooks write the reports that are read.
export SKIP_REPORT_METRICS = 1

# clock tree
# The tree is built with sharp-edged LVT buffers, its skew bounded so that the port registers stay
# near the mean arrival. Timing is repaired in the post-tree hook, once the port budgets follow the tree.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L -max_slew 40 -max_skew 40 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_setup.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl

# repair margins in ps, with the memories' extra hold margin set in the post-tree hook
export HOLD_SLACK_MARGIN  = 0
export SETUP_SLACK_MARGIN = 0

# global route
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/grt_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_report.tcl
