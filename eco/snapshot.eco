# Release 1.7: the status snapshot loads only while the synchronized dsp reset is high.
# Written by hand from the base DEF, whose placements give the distances below (Manhattan,
# from cell origin to cell origin).
#
# The load enable's inverse _022388_ leaves its NAND (_085798_) for two inverters, the roots
# of the enable trees of the 38 snapshot registers. Both now take the NAND of the enable and
# the dsp reset, so that no register loads while the reset is low. net21658 is a branch of
# the dsp reset tree away from its worst paths.
#
# The NAND2_1 of the base cannot drive the 246 um to the nearest unused NAND or mux within
# the slew limit (0.804 ns at ss in a trial), so the OAI21 of c66 repeats the enable as an
# inverter 151 um away. It takes the enable on B1, with A1 and A2 left high, since through A1
# its output rises through two PMOS in series (1.077 ns at ss over 296 um in a trial).
create_net snapshot_load_repeated                   # snapshot_load
create_net snapshot_load_gated_n                    # ~(snapshot_load and reset high)
disconnect spare_c66_oai21 B1
connect spare_c66_oai21 B1 _022388_                 # 151 um from the NAND
connect spare_c66_oai21 Y snapshot_load_repeated
disconnect spare_c93_nand2_0 A
connect spare_c93_nand2_0 A snapshot_load_repeated  # 285 um from the OAI21
disconnect spare_c93_nand2_0 B
connect spare_c93_nand2_0 B net21658                # 117 um from load_slew21674
connect spare_c93_nand2_0 Y snapshot_load_gated_n
disconnect _085801_ A
connect _085801_ A snapshot_load_gated_n            # 326 um from the NAND2 of c93
disconnect rebuffer8499 A
connect rebuffer8499 A snapshot_load_gated_n        # 262 um from the NAND2 of c93
