# Router steps of its own (tools/), such as repair on extracted wires.
source $::env(LAYOUT_HOOKS)
