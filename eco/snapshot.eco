# Release 1.7: the status snapshot loads only while the synchronized dsp reset is high.
# Written by hand from the base DEF, whose placements give the distances below (Manhattan,
# from cell origin to cell origin).
#
# The load enable reaches the 38 snapshot registers through two trees: _022391_ from the
# inverter _085801_, and net8483 from the inverter rebuffer8499, both fed by _022388_ from a
# NAND2_1. Release 1.4's change took every spare within 150 um of that NAND, and the NAND2_1
# and the OAI21 of c66 cannot drive the 246 um and more to another cluster within the slew
# limit (trials, in the run record). So the gate stands in c93 and takes the enable from the
# INV4: a spare mux passes _022391_ while the dsp reset is high and holds 0 while it is low,
# a spare buffer carries the gated enable back to the 14 loads of _022391_, and a spare
# inverter gives rebuffer8499 its inverse. net21658 is a branch of the dsp reset tree away
# from its worst paths.
create_net snapshot_load_gated                      # snapshot_load and reset high
create_net snapshot_load_gated_buffered
create_net snapshot_load_gated_n
disconnect spare_c93_mux2 S
connect spare_c93_mux2 S net21658                   # 106 um from load_slew21674
disconnect spare_c93_mux2 A1
connect spare_c93_mux2 A1 _022391_                  # 308 um from the INV4
connect spare_c93_mux2 X snapshot_load_gated
disconnect spare_c93_buf A
connect spare_c93_buf A snapshot_load_gated
connect spare_c93_buf X snapshot_load_gated_buffered
disconnect spare_c93_inv_0 A
connect spare_c93_inv_0 A snapshot_load_gated
connect spare_c93_inv_0 Y snapshot_load_gated_n
disconnect rebuffer8499 A
connect rebuffer8499 A snapshot_load_gated_n        # 263 um from the inverter

# the loads of _022391_, 287 to 374 um from the buffer
disconnect rebuffer8498 A
connect rebuffer8498 A snapshot_load_gated_buffered
disconnect rebuffer22650 A
connect rebuffer22650 A snapshot_load_gated_buffered
disconnect rebuffer22651 A
connect rebuffer22651 A snapshot_load_gated_buffered
disconnect rebuffer22652 A
connect rebuffer22652 A snapshot_load_gated_buffered
disconnect _094884_ B1
connect _094884_ B1 snapshot_load_gated_buffered
disconnect _094882_ B1
connect _094882_ B1 snapshot_load_gated_buffered
disconnect _094876_ B1
connect _094876_ B1 snapshot_load_gated_buffered
disconnect _094890_ B1
connect _094890_ B1 snapshot_load_gated_buffered
disconnect _094883_ B1
connect _094883_ B1 snapshot_load_gated_buffered
disconnect _094878_ B1
connect _094878_ B1 snapshot_load_gated_buffered
disconnect _094877_ B1
connect _094877_ B1 snapshot_load_gated_buffered
disconnect _085807_ B1
connect _085807_ B1 snapshot_load_gated_buffered
disconnect _094881_ B1
connect _094881_ B1 snapshot_load_gated_buffered
disconnect _094875_ B1
connect _094875_ B1 snapshot_load_gated_buffered
