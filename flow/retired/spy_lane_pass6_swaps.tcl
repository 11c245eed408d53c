# Retired: the lane sixth pass's post-route swaps, which ran as part of eco_swaps in flow/spy_lane_eco.tcl at commit
# 7531877 (flow/eco.tcl, make finish LEVEL=spy_lane). The instance names come from that pass's own placement and
# repair, so no later layout reads this file; neither the build nor CI sources it.
#
# Sixth pass, setup at SS on the routed stage's extraction: -10.46 ps on 111 paths under 5 ps, all from
# live_crossing_tag[3] through its buffer place2315 (BUFx5, LVT) and the tag compare into event_ref_words. With the
# buffer in SLVT the worst path reads +3.29 ps, and with the compare's XOR _22858_ in SLVT too +4.69 ps, where the
# reference pipeline's crossing_words[228] becomes the worst path.
lappend eco_swaps \
    place2315 BUFx5_ASAP7_75t_SL \
    _22858_ XOR2x2_ASAP7_75t_SL
