name,figure,value
tcon_od,cell_area_um2,1.61733e+06
tcon_od,core_area_um2,4.18009e+06
tcon_od,die_area_um2,4.31462e+06
tcon_od,hold_slack_ns,-0.159371
tcon_od,period_ns,6.734
tcon_od,setup_slack_ns,-4.36905
tcon_od,wire_length_um,6.41402e+06
