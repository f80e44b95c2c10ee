Engine-wide static drop
=======================

Sign-off's IR check analyses each level alone. A slice is fed over its M6 pins as ideal
sources, and the top draws each slice's current at the middle of the slice's pins. The
east 50 um of ``u_slice1`` and ``u_slice3`` lie under the revision's M7 column, which held
no supply strap above the band in releases 1.1 and 1.2, so their current ran along the
slices' own M6 pins from the last strap west of the column. Neither analysis sees that
(*Callicarpa-HJE design review*, D2). ``make engine-ir`` measures it.

Method
------

``scripts/engine_ir.py flatten`` writes one DEF of the top in which each slice instance is
replaced by the slice's placed cells, macros and supply wiring, shifted to the instance's
place (the slices are all placed N). The slice's generated vias get a prefix, and no
signal net is kept. ``powers`` gives every instance the total power of sign-off's power
report of its own level (``power/instances.tsv`` of the top's and of the slice's run), so
the four slices all draw the slice's own workload run, as sign-off's top analysis counts
them, and adds the specification's macro powers from the limits files (3.0 mW for each
``fakeram_256x128``, 1.0 mW for each ``fakeregfile_64x64``). The sum equals sign-off's
engine power: 331.69 mW for ``hje`` and 387.04 mW for ``hje_4way``. ``sources`` feeds each
rail along the top's M7 supply pins, a point every micron. ``scripts/engine_ir.tcl`` then
runs the router's static analysis on each rail at 0.70 V, with every instance's power set
and the layer and cut resistances of the kit's ``setRC.tcl`` (the values the flow's
databases carry, M1 1.27 ohm a square to M7 0.40, V1 to V3 17.2 ohm a cut, V6 8.2). It
fails if an instance on the rail has no power or the grid is not connected. ``summary``
reports the worst pin of each rail and where it lies, a cut of 5.4 um height west to east
across ``u_slice1`` through the rows below its tables, and draws a drop map (macros filled
with their pin's drop, 0 blue to 21 mV red). The whole check takes about 40 s.

What it leaves out: the chip's grid above M7 (the M7 pins are ideal sources, as in
sign-off), current inside the macros (each draws at its supply pins), any change of
activity over time, and current density.

Check against sign-off
----------------------

Run on a slice alone, fed along its M6 pins (``make engine-ir-slice``), the method sees
what sign-off's own slice analysis sees. It reads higher, by 0.4 to 0.9 mV (12% to 30%),
which is the safe side for a check against the limit. In the base slice both find the
worst point at x = 39.04 um, among the clock buffers there. In the
four-way slice both find it among the clock buffers at x = 68 um and 117 um, but the
rails swap places.

.. list-table::
   :header-rows: 1

   * - Slice, rail
     - sign-off's ``ir``
     - ``make engine-ir-slice``
   * - hje_slice, VDD
     - 3.01 mV at ``clkbuf_2_0__f__08602_`` (39.04, 42.39)
     - 3.62 mV at ``clkbuf_1_0__f_clk`` (39.04, 33.75)
   * - hje_slice, VSS
     - 2.94 mV at the same cell (39.04, 42.66)
     - 3.81 mV at a filler (39.04, 33.48)
   * - hje_4way_slice, VDD
     - 3.87 mV at ``rebuffer3496`` (68.55, 101.25)
     - 4.24 mV at ``clkbuf_leaf_3__09638_`` (117.34, 28.89)
   * - hje_4way_slice, VSS
     - 3.32 mV at ``clkbuf_leaf_3_clk`` (117.34, 44.28)
     - 3.90 mV at ``clkbuf_0__09639_`` (68.96, 36.72)

Fed with a copy of release 1.2's top DEF without its M6-to-M7 cut arrays, the check stops
with the analysis's own connectivity error (``PSM-0069``, unconnected M1 rails listed in
``VDD.errors.txt``) and exit 2. ``tests/test_engine_ir.py`` runs each step on small
hand-written layouts and sees each fail on a bad input.

Release 1.2
-----------

Run on release 1.2's final layouts (``hje`` df494a15, ``hje_eco`` 698b66c4, ``hje_4way``
0ec433f7) with the sign-off power reports of the same layouts, every top is over the 3%::

    FAIL drop/VDD: 27.19 mV (3.88%, at most 3.0% = 21.0 mV) at u_slice3.g_sram\[5\].u_sram.u_ram
      (342.84, 247.10) in u_slice3, 164.0 um from its west edge and 61.3 um from its south edge
    FAIL drop/VSS: 27.55 mV (3.94%, at most 3.0% = 21.0 mV) at u_slice3.g_sram\[5\].u_sram.u_ram

=========  ===============  ===============  =================================================
Top        VDD              VSS              Worst place
=========  ===============  ===============  =================================================
hje        27.19 mV, 3.88%  27.55 mV, 3.94%  ``u_slice3``'s east table (``g_sram[5]``), 164 um
                                             into the slice
hje_eco    27.19 mV, 3.88%  27.55 mV, 3.94%  the same
hje_4way   30.81 mV, 4.40%  31.98 mV, 4.57%  ``u_slice1``'s east table (``g_sram[7]``), 185 um
                                             into the slice
=========  ===============  ===============  =================================================

Along the cut across ``u_slice1`` the drop stays at 0.2 to 2.8 mV up to 120 um from the
slice's west edge and then climbs steadily to 10.4 mV (VDD) and 10.8 mV (VSS) at its east
end, the strip under the column. In ``hje_4way`` it climbs from 145 um to 9.7 mV. D2's
estimate of about 24 mV from the top's 3.6 mV per um was of the right size. The tables
under the column, each drawing 6.4 mW at its supply pins (3.4 mW from its view at the
workload and the added 3.0 mW), sit deepest in the strip.

.. image:: engine_drop_hje_1.2.png
   :width: 500
   :alt: Drop map of release 1.2's hje, VDD left and VSS right: the east tables of u_slice1 and u_slice3 red

``engine_drop_hje_eco_1.2.png`` and ``engine_drop_hje_4way_1.2.png`` show the same for the
revision and the derivative. The fix and the drops after it are in ``column-straps.rst``.
