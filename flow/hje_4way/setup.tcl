# hje_4way settings: the engine top on the four-way slice, with hje's settings and stage
# scripts except where set below. The band, the north strip and the east M7 column are
# those of the base, so that the revision's script can later run on the derivative.

source flow/hje/setup.tcl

# Libraries: the four-way slice's views
set slice_views $build_root/hje_4way_slice/abstract
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef $slice_views/hje_slice.lef]
set macro_libs(ss) [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib $slice_views/hje_slice_slow.lib]
set macro_libs(ff) [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib $slice_views/hje_slice_fast.lib]
set macro_libs(tt) [list $platform_dir/lib/NLDM/fakeregfile_64x64.lib $slice_views/hje_slice_typical.lib]
