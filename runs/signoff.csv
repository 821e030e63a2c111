name,figure,value
tie_lane,cell_area_um2,5493.04
tie_lane,core_area_um2,8679.77
tie_lane,die_area_um2,9112.5
tie_lane,hold_slack_ns,0.010017
tie_lane,period_ns,1.111
tie_lane,setup_slack_ns,-2.50574
tie_lane,wire_length_um,172619
