# full-rate configuration
# The top is built on the full-rate slice, whose views lie in that slice's own build folder.
set flow(macros) {
  {mou_slice $build_dir/../mou_slice56/mou_slice.lef
    {SS $build_dir/../mou_slice56/mou_slice_SS.lib FF $build_dir/../mou_slice56/mou_slice_FF.lib TT $build_dir/../mou_slice56/mou_slice_TT.lib}}
}
