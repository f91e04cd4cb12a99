# ============================================================================
# u_transposer.sources.toml: feed points of u_transposer at the top's M7 straps
# ============================================================================

# Written by scripts/partition_feed.py from build/pnr/lzd_tile/6_final.def and
# build/pnr/lzd_transposer/lzd_transposer.lef, do not edit.
# u_transposer is lzd_transposer placed N at (108.480, 4.848).
# Each point is a via from a top M7 strap onto an M6 strap, in the
# partition's own coordinates, one line a strap.

[power]
sources.VDD = [
  ["M6", 6.000, 2.430], ["M6", 27.600, 2.430], ["M6", 49.200, 2.430], ["M6", 70.800, 2.430],
  ["M6", 6.000, 7.830], ["M6", 27.600, 7.830], ["M6", 49.200, 7.830], ["M6", 70.800, 7.830],
  ["M6", 6.000, 13.230], ["M6", 27.600, 13.230], ["M6", 49.200, 13.230], ["M6", 70.800, 13.230],
  ["M6", 6.000, 18.630], ["M6", 27.600, 18.630], ["M6", 49.200, 18.630], ["M6", 70.800, 18.630],
  ["M6", 6.000, 24.030], ["M6", 27.600, 24.030], ["M6", 49.200, 24.030], ["M6", 70.800, 24.030],
  ["M6", 6.000, 29.430], ["M6", 27.600, 29.430], ["M6", 49.200, 29.430], ["M6", 70.800, 29.430],
  ["M6", 6.000, 34.830], ["M6", 27.600, 34.830], ["M6", 49.200, 34.830], ["M6", 70.800, 34.830],
  ["M6", 6.000, 40.230], ["M6", 27.600, 40.230], ["M6", 49.200, 40.230], ["M6", 70.800, 40.230],
  ["M6", 6.000, 45.630], ["M6", 27.600, 45.630], ["M6", 49.200, 45.630], ["M6", 70.800, 45.630],
  ["M6", 6.000, 51.030], ["M6", 27.600, 51.030], ["M6", 49.200, 51.030], ["M6", 70.800, 51.030],
  ["M6", 6.000, 56.430], ["M6", 27.600, 56.430], ["M6", 49.200, 56.430], ["M6", 70.800, 56.430],
  ["M6", 6.000, 61.830], ["M6", 27.600, 61.830], ["M6", 49.200, 61.830], ["M6", 70.800, 61.830],
  ["M6", 6.000, 67.230], ["M6", 27.600, 67.230], ["M6", 49.200, 67.230], ["M6", 70.800, 67.230],
  ["M6", 6.000, 72.630], ["M6", 27.600, 72.630], ["M6", 49.200, 72.630], ["M6", 70.800, 72.630],
  ["M6", 6.000, 78.030], ["M6", 27.600, 78.030], ["M6", 49.200, 78.030], ["M6", 70.800, 78.030],
  ["M6", 6.000, 83.430], ["M6", 27.600, 83.430], ["M6", 49.200, 83.430], ["M6", 70.800, 83.430],
  ["M6", 6.000, 88.830], ["M6", 27.600, 88.830], ["M6", 49.200, 88.830], ["M6", 70.800, 88.830],
  ["M6", 6.000, 94.230], ["M6", 27.600, 94.230], ["M6", 49.200, 94.230], ["M6", 70.800, 94.230],
  ["M6", 6.000, 99.630], ["M6", 27.600, 99.630], ["M6", 49.200, 99.630], ["M6", 70.800, 99.630],
  ["M6", 6.000, 105.030], ["M6", 27.600, 105.030], ["M6", 49.200, 105.030], ["M6", 70.800, 105.030],
  ["M6", 6.000, 110.430], ["M6", 27.600, 110.430], ["M6", 49.200, 110.430], ["M6", 70.800, 110.430],
  ["M6", 6.000, 115.830], ["M6", 27.600, 115.830], ["M6", 49.200, 115.830], ["M6", 70.800, 115.830],
]
sources.VSS = [
  ["M6", 16.800, 5.130], ["M6", 38.400, 5.130], ["M6", 60.000, 5.130],
  ["M6", 16.800, 10.530], ["M6", 38.400, 10.530], ["M6", 60.000, 10.530],
  ["M6", 16.800, 15.930], ["M6", 38.400, 15.930], ["M6", 60.000, 15.930],
  ["M6", 16.800, 21.330], ["M6", 38.400, 21.330], ["M6", 60.000, 21.330],
  ["M6", 16.800, 26.730], ["M6", 38.400, 26.730], ["M6", 60.000, 26.730],
  ["M6", 16.800, 32.130], ["M6", 38.400, 32.130], ["M6", 60.000, 32.130],
  ["M6", 16.800, 37.530], ["M6", 38.400, 37.530], ["M6", 60.000, 37.530],
  ["M6", 16.800, 42.930], ["M6", 38.400, 42.930], ["M6", 60.000, 42.930],
  ["M6", 16.800, 48.330], ["M6", 38.400, 48.330], ["M6", 60.000, 48.330],
  ["M6", 16.800, 53.730], ["M6", 38.400, 53.730], ["M6", 60.000, 53.730],
  ["M6", 16.800, 59.130], ["M6", 38.400, 59.130], ["M6", 60.000, 59.130],
  ["M6", 16.800, 64.530], ["M6", 38.400, 64.530], ["M6", 60.000, 64.530],
  ["M6", 16.800, 69.930], ["M6", 38.400, 69.930], ["M6", 60.000, 69.930],
  ["M6", 16.800, 75.330], ["M6", 38.400, 75.330], ["M6", 60.000, 75.330],
  ["M6", 16.800, 80.730], ["M6", 38.400, 80.730], ["M6", 60.000, 80.730],
  ["M6", 16.800, 86.130], ["M6", 38.400, 86.130], ["M6", 60.000, 86.130],
  ["M6", 16.800, 91.530], ["M6", 38.400, 91.530], ["M6", 60.000, 91.530],
  ["M6", 16.800, 96.930], ["M6", 38.400, 96.930], ["M6", 60.000, 96.930],
  ["M6", 16.800, 102.330], ["M6", 38.400, 102.330], ["M6", 60.000, 102.330],
  ["M6", 16.800, 107.730], ["M6", 38.400, 107.730], ["M6", 60.000, 107.730],
  ["M6", 16.800, 113.130], ["M6", 38.400, 113.130], ["M6", 60.000, 113.130],
]
