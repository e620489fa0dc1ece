# ==========================================================================
# views_bad.sdc
# Hand-off SDC with a port that the top does not have
# ==========================================================================

# A misspelt port is skipped by the reader with a warning only, and the
# other port of the same command keeps its delay.
create_clock -name core_clk -period 941 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_input_delay 420 -clock core_clk [get_ports {in_valid in_vaild}]
