Floorplan check on a flipped SRAM
=================================

The floorplan check was run once on a bank whose placement had been altered
by hand, to see that it fails. In a copy of the placed bank's DEF, the first
page SRAM of line 0 was turned from mirrored (``FN``, MY) to plain (``N``,
R0), so that its pins face the back of its neighbour instead of its channel:

::

  sed 's/\(g_line\\\[0\\\]\.g_ram\\\[0\\\]\..* FIXED ( 9936 97200 )\) FN ;/\1 N ;/' \
    build/pms_bank/3_place.def > build/pms_bank/3_place_flipped.def
  make check-stage LEVEL=pms_bank STAGE=3_place_flipped

The check exited with 1, so make stopped with an error:

::

  pass utilization            62.7% of the core, target 62% within 2 points
  pass keep-outs              0 cells within 2.0 um of a macro
  FAIL macro-orientation      24 SRAMs, pins facing 16 um or more of channel; {g_line[0].g_ram[0].g_page.u_channel.u_sram.u_ram R0 faces 7.8 um}
  pass pin-sides              481 pins; 0 wrong:
  pass routing-layers         up to M6, supply pins on M6;
  pass scan-chains            20 chains of 20, longest 595 of 1000, 11889 of 11889 scan flops stitched, 0 plain flops;
  pass clock-gate-test        73 clock gates, 0 without scan_en
  check_floorplan: 1 failures

The unaltered DEF passes all seven items.
