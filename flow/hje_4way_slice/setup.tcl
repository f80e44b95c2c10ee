# hje_4way_slice settings: the slice at four ways (eight tables), with hje_slice's settings
# and stage scripts except where set below

source flow/hje_slice/setup.tcl

# Outline. Four pairs at the least channel (11.88 um) make a row 187.92 um wide, so at 52%
# the slice stands about 192 x 115 um and the engine comes out about 391 x 314 um, 1.25
# wide to high. Wider channels only widen it further, so the outline keeps the least
# channel and aims at that width over height, inside the allowed 1.0 to 1.3.
set engine_aspect 1.22
set engine_aspect_tolerance 0.06
set top_setup flow/hje_4way/setup.tcl

# At four ways the final cells came to 5,128 um2 against 4,501 um2 of synthesized cells with
# their scan twins, 13.9% more (the first four-way trial, planned with hje_slice's 11.4%,
# ended at 53.1%).
set expected_growth 0.139
