# expect: FAIL power figures: no power_mw
s/"power_mw": /"total_mw": /
