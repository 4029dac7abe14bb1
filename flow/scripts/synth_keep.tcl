# ============================================================================
# synth_keep.tcl  Keep synchroniser wrappers as their own modules
# ============================================================================

# The scan flow finds synchroniser flops by wrapper instance, and their flops
# must not merge with others. The front end may suffix a module name with its
# instance path.
foreach module {lbist_sync lbist_reset_sync} {
  foreach pattern [list $module "$module\$*"] {
    foreach name [tee -q -s result.string select -list-mod $pattern] {
      setattr -mod -set keep_hierarchy 1 $name
    }
  }
}
