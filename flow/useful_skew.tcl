# The merge loop's second cycle runs from the ingress window registers through the compare to
# the table's data enables, and it was the worst path at global route (R10, -0.224 ns), while
# nothing that the table launches came within 0.4 ns of failing. The table's registers are
# therefore clocked later than the rest of core_clk by this offset at the slow corner.
set late_registers {^u_merger\.g_entry\[}
set late_offset 0.30
