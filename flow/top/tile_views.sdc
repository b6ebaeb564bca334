# mld_tile timing views (ps, fF)

# Only the clock is set here. write_timing_model would fold a clock driving
# cell into every arc, and the top applies its own uncertainty and derates,
# so none of them is repeated in the view. scan_en is left free so that one
# view serves both the functional and the shift mode.
create_clock -name clk -period 888.8 [get_ports clk]
