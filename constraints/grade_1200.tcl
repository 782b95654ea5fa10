# ============================================================================
# grade_1200.tcl : core clock at 1.2 GHz
# ============================================================================
# Times are in ps. The period is 832 ps, whose half the testbench's 1 ps
# step holds exactly. The top's budgets keep the specification's share of
# the period, each rounded up to the next picosecond: header input 35%,
# hdr_ready 30%, verdict and completion outputs and their readies 45%.

set ::core_period 832

# ----------------------------------------------------------------------------
# Top ports, counted from the strip's mean clock arrival
# ----------------------------------------------------------------------------
set ::top_header_in   292
set ::top_header_out  250
set ::top_result_out  375
set ::top_result_in   375

# ----------------------------------------------------------------------------
# Partition pins, counted from the partition's mean clock arrival
# ----------------------------------------------------------------------------
# Each maximum delay is the top's share of the path at the pin, as flat
# timing measures it with the trunks' OCV and the offset in it, plus the
# top's setup goal of 42 ps, rounded up to 5 ps (specification, section
# 10.2, from build b15). rst_n and the valid outputs that it gates share
# one path and keep the first estimate, whose sum the flat path meets.
set ::port_header_in  400
set ::port_header_out 365
set ::port_result_out 487
set ::port_result_in  495
set ::port_strip_in   550
set ::port_strip_out  280
set ::port_reset_in   150
set ::port_scan       450
