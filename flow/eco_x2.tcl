# ECO STAGE OF laudar_acq_x2
# The released ECO script (flow/eco.tcl), with a slew margin on its
# repair_design. Without one, the repair buffers a net only up to the
# limit as the flow's parasitics give it: in run D6 the one buffer that it
# put on the correlator's sample broadcast (wire9307, 56 loads) then
# reached 329.7 ps at FF on its routed wire in sign-off, over the limit of
# 320 ps. The margin (percent of the limit) buffers every net that comes
# within it, so that a new net keeps room for the router's detours and for
# sign-off's extraction. The released script is read as it is, so that the
# released builds and their stamps can't see the derivative's setting.
set eco_slew_margin 20

rename repair_design rsz_repair_design
proc repair_design {args} {
  puts "repair_design -slew_margin $::eco_slew_margin $args"
  rsz_repair_design -slew_margin $::eco_slew_margin {*}$args
}

source flow/eco.tcl
