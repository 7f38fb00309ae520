name,figure,value
ampdu_link,cell_area_um2,8042.36
ampdu_link,core_area_um2,19030
ampdu_link,die_area_um2,19631
ampdu_link,hold_slack_ns,0.012904
ampdu_link,period_ns,1.25
ampdu_link,setup_slack_ns,0.055523
ampdu_top,cell_area_um2,8561.16
ampdu_top,core_area_um2,178347
ampdu_top,die_area_um2,180288
ampdu_top,hold_slack_ns,0.010181
ampdu_top,period_ns,1.25
ampdu_top,setup_slack_ns,0.086918
