# repeater on net14907, a clk_ring enable tree net (setup +34.4 ns, hold +1.09 ns):
# the cluster c68 inverter pair, 136 um west of the driver rebuffer14923, takes the five western loads
create_net net14907_inverted                   # between the two inverters
create_net net14907_repeated                   # the repeater's output to the western loads
disconnect spare_c68_inv_0 A                   # off the LO tie
connect spare_c68_inv_0 A net14907             # first inverter taps the net
connect spare_c68_inv_0 Y net14907_inverted    # inverted copy
disconnect spare_c68_inv_1 A                   # off the LO tie
connect spare_c68_inv_1 A net14907_inverted    # second inverter restores the polarity
connect spare_c68_inv_1 Y net14907_repeated    # repeated net14907
disconnect rebuffer14940 A                     # westmost load, 187 um from the driver
connect rebuffer14940 A net14907_repeated      # 72 um from the repeater
disconnect rebuffer14922 A                     # 161 um from the driver
connect rebuffer14922 A net14907_repeated      # 52 um from the repeater
disconnect rebuffer14921 A                     # 139 um from the driver
connect rebuffer14921 A net14907_repeated      # 30 um from the repeater
disconnect rebuffer14926 A                     # 105 um from the driver
connect rebuffer14926 A net14907_repeated      # 29 um from the repeater
disconnect rebuffer14932 A                     # 92 um from the driver
connect rebuffer14932 A net14907_repeated      # 42 um from the repeater

# spare NOR2 of cluster c67 stands in for _085883_, the next state of u_ring_node.acknowledge_seen
# (clk_ring, setup +34.1 ns, hold +0.31 ns); the live gate stays in place with its output open
disconnect _085883_ Y                          # live gate leaves _022473_
disconnect spare_c67_nor2_0 A                  # off the HI tie
disconnect spare_c67_nor2_0 B                  # off the HI tie
connect spare_c67_nor2_0 A _010596_            # the live gate's A input net
connect spare_c67_nor2_0 B _010782_            # the live gate's B input net
connect spare_c67_nor2_0 Y _022473_            # drives acknowledge_seen's D in the live gate's place
