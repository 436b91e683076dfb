# Spare cells of the deep-table derivative, by site: release 1.2's sites with sets from the
# derivative's own rule-select patch

# One set is the most of each function that the rule select's patch took in any one bank of the
# derivative's first routed base (a tie-high counts as an inverter, a tie-low takes the cluster's
# tie). Each bank has two sets, for that change and a later one of its kind in the rule update, with
# hold buffers and two core flops. A site is placed in clusters around the centroid of its anchor
# registers.
set spare_bank_set {INVx1 8 AO21x1 4 OR3x1 3 AND3x1 3 AND2x2 2 AND4x1 2 OR4x1 2 AO32x1 2 AO221x1 2
  NOR2x1 1 OR2x2 1 OA21x2 1 OA332x1 1 NAND2x1 1 OA331x1 1 AND5x1 1 AO332x1 1 NOR3x1 1 AOI21x1 1 BUFx2 1}
set spare_ring_set {INVx1 3 AND3x1 2 AO331x1 2 OA332x1 1 OR3x1 1 AND2x2 1 AO21x1 1}
set spare_general_set {INVx1 4 NAND2x1 2 NOR2x1 2 AND2x2 2 OR2x2 2 AO21x1 2 OA21x2 2 BUFx2 2 AO32x1 1 AO221x1 1}
set spare_sites {}
foreach bank {0 1 2 3 4 5 6 7} {
  lappend spare_sites bank_$bank [dict create \
    anchor [list u_bank_$bank.update_entry* u_bank_$bank.outcome_rule_failed*] \
    gates [concat $spare_bank_set $spare_bank_set BUFx2 2] clock core_clk flops 2 clusters 8]
}
lappend spare_sites ring [dict create anchor {u_ring_station.ring_out_data*} \
  gates [concat $spare_ring_set $spare_ring_set BUFx2 2] clock ring_clk flops 2 clusters 2]
lappend spare_sites sync_0 [dict create anchor {u_bank_*.update_entry*} \
  gates {INVx1 2 BUFx2 4} clock core_clk synchronizer 1 clusters 1]
lappend spare_sites sync_1 [dict create anchor {u_ring_station.ring_out_data*} \
  gates {INVx1 2 BUFx2 4} clock core_clk synchronizer 1 clusters 1]
foreach unit {reporter snoop_filter ingress} {
  lappend spare_sites $unit [dict create anchor [list u_$unit.*] \
    gates $spare_general_set clock core_clk flops 2 clusters 2]
}
# clusters lie on rings of these radii around their anchor, in um
set spare_radii {8.0 12.0}

# Wider spares that a metal-only change may use for a gate whose master has none left: the extra
# inputs stay on the tie, low, which drops a product term or an OR input, and the shared pins keep
# their names.
set spare_substitutes {AO33x2_ASAP7_75t_L AO332x1_ASAP7_75t_L OR4x1_ASAP7_75t_L OR5x1_ASAP7_75t_L
  OR3x1_ASAP7_75t_L OR4x1_ASAP7_75t_L OR2x2_ASAP7_75t_L OR3x1_ASAP7_75t_L}
