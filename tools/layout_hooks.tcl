# options of laypnr's own, which OpenROAD's commands lack, for each step that
# asks for them; the values are the level's settings

proc tool_options {step} {
  switch $step {
    clock_tree {
      return [list -max_slew $::clock_slew -max_skew $::clock_skew]
    }
    default {
      return {}
    }
  }
}
