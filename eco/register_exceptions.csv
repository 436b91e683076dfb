# Registers of the ECO revision without a clock gate, added to the base's reasons by its targets check
check,group,reason
gating,u_ring_station.rule_select,Rule select. One ring flop that loads on a register write.
gating,u_rule_select_sync.stage_1,First stage of a synchronizer. It must sample in every cycle.
gating,u_rule_select_sync.stage_2,Second stage of a synchronizer. It must not be gated.
