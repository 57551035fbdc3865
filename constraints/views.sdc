# cabac_top functional mode without the input drive, for the Liberty views

# We read func.sdc with set_driving_cell turned into a no-op, so that nothing else can drift from it.
# set_drive 0 would not do, because OpenSTA keeps the driving cell beside the resistance and still
# times the clock ports through a BUFx4, whose delay would then sit inside every arc of the model.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source constraints/func.sdc
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
