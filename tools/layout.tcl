# Options of the layout tool's own, added to the flow's commands. The flow passes its design values
# and gets back the words that this tool needs for them.

proc tool_options {command} {
    switch $command {
        clock_tree_synthesis {
            # laypnr's tree builder spends skew on timing unless -max_skew bounds it
            return [list -max_skew $::clock_max_skew]
        }
    }
    return {}
}

# laypnr's estimates follow the extraction rules once they are given (set_extraction_rules_file).
proc estimate_from_extraction_rules {rules} {
    set_extraction_rules_file $rules
}
