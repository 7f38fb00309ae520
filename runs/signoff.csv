name,figure,value
ampdu_link,cell_area_um2,8042.36
ampdu_link,core_area_um2,19030
ampdu_link,die_area_um2,19631
ampdu_link,hold_slack_ns,0.012904
ampdu_link,period_ns,1.25
ampdu_link,setup_slack_ns,0.055523
