# repeater on net6675, the FM demodulator's start from the sum tree (clk_dsp, over 3 ns of setup slack):
# the cluster c77 inverter pair, 560 um south of the driver rebuffer6691, takes the five loads beside the spine's south macro row
create_net net6675_inverted                    # between the two inverters
create_net net6675_repeated                    # the repeater's output to the southern loads
disconnect spare_c77_inv_0 A                   # off the LO tie
connect spare_c77_inv_0 A net6675              # first inverter taps the net
connect spare_c77_inv_0 Y net6675_inverted     # inverted copy
disconnect spare_c77_inv_1 A                   # off the LO tie
connect spare_c77_inv_1 A net6675_inverted     # second inverter restores the polarity
connect spare_c77_inv_1 Y net6675_repeated     # repeated net6675
disconnect _105022_ A2                         # farthest load, 531 um from the driver
connect _105022_ A2 net6675_repeated           # 73 um from the repeater
disconnect _097015_ B1                         # 531 um from the driver
connect _097015_ B1 net6675_repeated           # 46 um from the repeater
disconnect rebuffer6694 A                      # 529 um from the driver
connect rebuffer6694 A net6675_repeated        # 52 um from the repeater
disconnect _096990_ B                          # 528 um from the driver
connect _096990_ B net6675_repeated            # 48 um from the repeater
disconnect _104486_ B                          # 528 um from the driver
connect _104486_ B net6675_repeated            # 54 um from the repeater

# spare NAND2 of cluster c27, 33 um from _085881_, stands in for it in the next state of u_input_stage.count[0][1]
# (clk_dsp, over 6 ns of setup slack); the live gate stays in place with its output open
disconnect _085881_ Y                          # live gate leaves _022471_
disconnect spare_c27_nand2_0 A                 # off the HI tie
disconnect spare_c27_nand2_0 B                 # off the HI tie
connect spare_c27_nand2_0 A _022469_           # the live gate's A input net
connect spare_c27_nand2_0 B _022470_           # the live gate's B input net
connect spare_c27_nand2_0 Y _022471_           # drives _086004_ in the live gate's place
