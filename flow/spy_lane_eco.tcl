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
set eco_swaps {
    {u_ref_pipeline.seed_energy[36]$_DFF_P_} SDFHx1_ASAP7_75t_R
    {u_ref_pipeline.seed_energy[26]$_DFF_P_} SDFHx1_ASAP7_75t_R
    {u_ref_pipeline.u_seed_finder.flags_previous[13]$_DFF_P_} SDFHx1_ASAP7_75t_SL
}
