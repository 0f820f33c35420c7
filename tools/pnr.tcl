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

# Settings of the router's timer ahead of a step, for the steps that need them.
proc tool_setup {step} {
    switch $step {
        timing_model {
            # The timer speeds up a gate whose inputs carry one signal (joint inputs). Sign-off
            # has no such term, and a model written with it reads desc_valid's hold 0.035 ns
            # short of sign-off at slow.
            set_joint_inputs 0
        }
    }
}
