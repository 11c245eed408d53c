# Post-route threshold swaps of the lane (flow/eco.tcl), each for a miss that the extracted timing showed.
#
# Fourth pass, hold at FF after extraction: -0.85 ps from seed_energy[36] into slot_words[97]/D and -0.43 ps from
# seed_energy[26] into seed_energy[21]/SI, in both modes. Each launch flop takes the RVT flavour, whose later
# clock-to-output mends the hold of all its paths; on the fourth pass's parasitics this read +6.6 and +7.0 ps at FF,
# and the worst setup slack from either flop at SS fell from +711 to +685 ps. Both swaps stay in the fifth pass,
# whose routing is new; they were not judged again on it.
#
# Fifth pass, slew at SS after extraction: 322.0 ps (limit 320) at energy_previous[3]/SI, at the end of an 80 um
# scan link from flags_previous[13]'s QN (23.5 fF of wire on an SDFHx1). The driving flop takes the SLVT flavour:
# on the fifth pass's parasitics the pin reads 280.0 ps at SS, and the worst hold slack of the flop's paths at FF
# falls from +57.6 to +47.7 ps in both modes, with the lane's worst setup and hold slack unchanged at SS and FF.
#
# The sixth pass's two swaps, on cells that its own placement named, are kept in flow/retired/spy_lane_pass6_swaps.tcl.
set eco_swaps {
    {u_ref_pipeline.seed_energy[36]$_DFF_P_} SDFHx1_ASAP7_75t_R
    {u_ref_pipeline.seed_energy[26]$_DFF_P_} SDFHx1_ASAP7_75t_R
    {u_ref_pipeline.u_seed_finder.flags_previous[13]$_DFF_P_} SDFHx1_ASAP7_75t_SL
}

# Leakage at SS, where the lane's idle power was 17.9% of its load on the fifth pass (limit 15%), 0.88 of its 1.55 mW
# leakage and 0.52 mW of that in the SLVT clock tree. On the fifth pass's parasitics the recovery below read 14.3%
# at SS, setup +3.6 ps at SS (+4.6 before) and hold +10.8 ps at FF (+5.4 before), and core_clk insertion 288.0 ps
# at SS (281.6 before).
#
# Port paths stay in LVT (flow/eco.tcl), which on the sixth pass's data left 1,824 cells of the recovery out and read
# 14.8% at SS against 14.5%. The slack bar falls from 200 to 150 ps to win part of that back: 14.7% at SS, with the
# worst setup slack after the recovery unchanged.
set leakage_slack_ps 150
set leakage_margin_ps 10
# The first build of the recovery left 6 pins at SS over the 320 ps slew limit (331.1 ps at worst), on nets of
# cells that it had taken to RVT. A swap now stays only while its net reads at most 15% under that limit.
set leakage_slew_ps 272
