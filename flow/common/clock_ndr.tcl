# Clock routing rules

# Hold the clock rules to the layer spacing on M1 and M2
# The tree builder gives its nets twice the layer spacing on every layer.
# Beside the rails at the clock cells' pins that cannot be met on M1 and M2,
# and every such marker on a routed database sends a later ECO route over
# the whole die. Width, and the spacing on M3 and above, stay as built.
set ndr_relaxed 0
set ndr_rules [[ord::get_db_block] getNonDefaultRules]
foreach ndr_rule $ndr_rules {
    foreach ndr_layer_name {M1 M2} {
        set ndr_layer [[ord::get_db_tech] findLayer $ndr_layer_name]
        set ndr_layer_rule [$ndr_rule getLayerRule $ndr_layer]
        if {$ndr_layer_rule ne "NULL" && [$ndr_layer_rule getSpacing] > [$ndr_layer getSpacing]} {
            $ndr_layer_rule setSpacing [$ndr_layer getSpacing]
            incr ndr_relaxed
        }
    }
}

# Report the rules and the nets that carry them
set ndr_nets 0
foreach ndr_net [[ord::get_db_block] getNets] {
    if {[$ndr_net getNonDefaultRule] ne "NULL"} {
        incr ndr_nets
    }
}
puts "cts: $ndr_nets clock nets under [llength $ndr_rules] non-default rules, $ndr_relaxed M1 and M2 spacings held to the layer's own"
