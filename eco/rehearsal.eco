# repeater on net6719, the FM demodulator's start from the sum tree (clk_dsp, over 3 ns of setup slack):
# the cluster c77 inverter pair, 545 um south of the driver rebuffer6735, takes the five loads beside the spine's south macro row
create_net net6719_inverted                    # between the two inverters
create_net net6719_repeated                    # the repeater's output to the southern loads
disconnect spare_c77_inv_0 A                   # off the LO tie
connect spare_c77_inv_0 A net6719              # first inverter taps the net
connect spare_c77_inv_0 Y net6719_inverted     # inverted copy
disconnect spare_c77_inv_1 A                   # off the LO tie
connect spare_c77_inv_1 A net6719_inverted     # second inverter restores the polarity
connect spare_c77_inv_1 Y net6719_repeated     # repeated net6719
disconnect _105022_ A2                         # 476 um from the driver
connect _105022_ A2 net6719_repeated           # 68 um from the repeater
disconnect _097015_ B1                         # 468 um from the driver
connect _097015_ B1 net6719_repeated           # 76 um from the repeater
disconnect rebuffer6737 A                      # 452 um from the driver
connect rebuffer6737 A net6719_repeated        # 92 um from the repeater
disconnect _096990_ B                          # 480 um from the driver
connect _096990_ B net6719_repeated            # 65 um from the repeater
disconnect _104486_ B                          # 454 um from the driver
connect _104486_ B net6719_repeated            # 91 um from the repeater

# spare NAND2 of cluster c78, 93 um from _085881_, stands in for it in the next state of u_input_stage.count[0][1]
# (clk_dsp, over 6 ns of setup slack); the live gate stays in place with its output open
disconnect _085881_ Y                          # live gate leaves _022471_
disconnect spare_c78_nand2_0 A                 # off the HI tie
disconnect spare_c78_nand2_0 B                 # off the HI tie
connect spare_c78_nand2_0 A _022469_           # the live gate's A input net
connect spare_c78_nand2_0 B _022470_           # the live gate's B input net
connect spare_c78_nand2_0 Y _022471_           # drives _086004_ in the live gate's place
