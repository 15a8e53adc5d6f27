# -----------------------------------------------------------------------------
# model_session.tcl : laypnr settings of each timing model's session
# -----------------------------------------------------------------------------

# Inputs of a gate are timed one at a time, as OpenSTA and sign-off time them.
# With laypnr's default (1, as switching together) the model writer gave
# ahb_hready, ahb_hsel and ahb_htrans[1], which meet at one NAND3 of the AHB
# slave, up to 38 ps more hold than the timer of its own session.
set_joint_inputs 0
