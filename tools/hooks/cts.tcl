# The router's tree builder trades skew for slack unless bounded. The bound
# keeps the port registers near the mean arrival that the budgets count from.
lappend cts_tool_args -max_skew 40
