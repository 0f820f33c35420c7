# The router's own options, added to OpenROAD's commands by the flow scripts.
proc tool_options {command} {
    switch $command {
        clock_tree_synthesis {
            # The tree builder spends skew on timing unless a limit bounds it.
            return [list -max_skew [expr {$::tree_skew_limit / 2}]]
        }
        default {
            return {}
        }
    }
}
