# tcon_od functional mode for the Liberty timing models

# The model writer keeps a port's driving cell in every arc that starts
# there, the clock ports' insertion delay included, so the chip would count
# its own drivers twice. The functional SDC is therefore read with
# set_driving_cell as a no-op. Port delays, loads and derates stay as they
# are, since the model writer sets them aside itself.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source constraints/tcon_od_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
