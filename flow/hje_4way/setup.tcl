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

# Band. Sized by area at 45%, the band under the wider slices came to 60.48 um, 6.48 um
# lower than release 1.1's 66.96 um, while the buses that cross it from west to east and
# the slices' pins along its top edge are as many as in the base. Global route then left
# 54 edges over the adjusted capacity (41 of them horizontal, most at the band's middle
# and the slices' south edges there), against 6 in release 1.1. The band keeps release
# 1.1's height instead, which also brings the engine from 1.289 to about 1.26 wide to high.
set band_min_height 66.96
