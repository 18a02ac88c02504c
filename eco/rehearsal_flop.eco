# spare flop of cluster c08 stands in for u_mpx_lowpass.partial_last$_DFF_PP0_ (sdfrtp_1, reset, clk_dsp)
# The spare is 25.9 um from the live register and takes its place in its chain, between
# u_mpx_lowpass.product_last and u_mpx_lowpass.history[0][11][11]. Its clock comes from the
# live register's own leaf buffer clk_dsp_leaf_468 (clkbuf_8, 4 pins), whose net box lies
# 12.3 um from the spare, so both registers stay on the same leaf. Distances are Manhattan,
# cell origin to cell origin.

# data and scan inputs
disconnect spare_c08_flop D                    # off the LO tie
connect spare_c08_flop D u_mpx_lowpass.pair_last        # driver pair_last, 43.3 um
disconnect spare_c08_flop SCD                  # off the LO tie
connect spare_c08_flop SCD u_mpx_lowpass.product_last   # previous flop of the chain, 36.0 um
disconnect spare_c08_flop SCE                  # off the LO tie
connect spare_c08_flop SCE net969              # scan enable from rebuffer985, 38.3 um

# reset
disconnect spare_c08_flop RESET_B              # off the LO tie
connect spare_c08_flop RESET_B net14939        # dsp reset from rebuffer14955, 18.8 um

# clock
# The live register keeps its CLK pin, so the leaf goes from 4 to 5 pins.
disconnect spare_c08_flop CLK                  # off the LO tie
connect spare_c08_flop CLK clk_dsp_leaf_468_net

# output
# The live register keeps its inputs on their nets, with Q open.
disconnect u_mpx_lowpass.partial_last$_DFF_PP0_ Q
connect spare_c08_flop Q u_mpx_lowpass.partial_last     # product_last D 36.0 um, next chain flop's SCD 11.8 um
