# SETTINGS OF laudar_acq_x2
# The outline, the FFT cluster, the bump columns and the register pins are
# derived in the specification (section Derivative laudar_acq_x2) from the
# first synthesis at two butterflies. The first full pass goes on past an
# unbalanced butterfly, which the own checks then list.
set hierarchy_prefix u_acq.
set design_settings [dict create \
  core_width 240.624 \
  core_height 149.040 \
  fft_channel 63.504 \
  fft_centre 0.70 \
  bump_centred 1 \
  register_pins_end 0.55 \
  placed_db 3_2_spares.odb \
  stage_balance_stops 0 \
  stage_balance_butterflies 1 \
  scan_enable_tree 1 \
  scan_enable_depth 10 \
  macro_feed_repeat 60 \
  spare_flop_reach 10 \
]
