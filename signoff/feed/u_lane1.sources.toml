# ============================================================================
# u_lane1.sources.toml: feed points of u_lane1 at the top's M7 straps
# ============================================================================

# Written by scripts/partition_feed.py from build/pnr/lzd_tile/6_final.def and
# build/pnr/lzd_lane/lzd_lane.lef, do not edit.
# u_lane1 is lzd_lane placed FS at (65.292, 188.196).
# Each point is a via from a top M7 strap onto an M6 strap, in the
# partition's own coordinates, one line a strap.

[power]
sources.VDD = [
  ["M6", 5.988, 2.430], ["M6", 27.588, 2.430], ["M6", 49.188, 2.430], ["M6", 70.788, 2.430], ["M6", 92.388, 2.430], ["M6", 113.988, 2.430],
  ["M6", 5.988, 7.830], ["M6", 27.588, 7.830], ["M6", 49.188, 7.830], ["M6", 70.788, 7.830], ["M6", 92.388, 7.830], ["M6", 113.988, 7.830],
  ["M6", 5.988, 13.230], ["M6", 27.588, 13.230], ["M6", 49.188, 13.230], ["M6", 70.788, 13.230], ["M6", 92.388, 13.230], ["M6", 113.988, 13.230],
  ["M6", 5.988, 18.630], ["M6", 27.588, 18.630], ["M6", 49.188, 18.630], ["M6", 70.788, 18.630], ["M6", 92.388, 18.630], ["M6", 113.988, 18.630],
  ["M6", 5.988, 24.030], ["M6", 27.588, 24.030], ["M6", 49.188, 24.030], ["M6", 70.788, 24.030], ["M6", 92.388, 24.030], ["M6", 113.988, 24.030],
  ["M6", 5.988, 29.430], ["M6", 27.588, 29.430], ["M6", 49.188, 29.430], ["M6", 70.788, 29.430], ["M6", 92.388, 29.430], ["M6", 113.988, 29.430],
  ["M6", 5.988, 34.830], ["M6", 27.588, 34.830], ["M6", 49.188, 34.830], ["M6", 70.788, 34.830], ["M6", 92.388, 34.830], ["M6", 113.988, 34.830],
  ["M6", 5.988, 40.230], ["M6", 27.588, 40.230], ["M6", 49.188, 40.230], ["M6", 70.788, 40.230], ["M6", 92.388, 40.230], ["M6", 113.988, 40.230],
  ["M6", 5.988, 45.630], ["M6", 27.588, 45.630], ["M6", 49.188, 45.630], ["M6", 70.788, 45.630], ["M6", 92.388, 45.630], ["M6", 113.988, 45.630],
  ["M6", 5.988, 51.030], ["M6", 27.588, 51.030], ["M6", 49.188, 51.030], ["M6", 70.788, 51.030], ["M6", 92.388, 51.030], ["M6", 113.988, 51.030],
  ["M6", 5.988, 56.430], ["M6", 27.588, 56.430], ["M6", 49.188, 56.430], ["M6", 70.788, 56.430], ["M6", 92.388, 56.430], ["M6", 113.988, 56.430],
  ["M6", 5.988, 61.830], ["M6", 27.588, 61.830], ["M6", 49.188, 61.830], ["M6", 70.788, 61.830], ["M6", 92.388, 61.830], ["M6", 113.988, 61.830],
  ["M6", 5.988, 67.230], ["M6", 27.588, 67.230], ["M6", 49.188, 67.230], ["M6", 70.788, 67.230], ["M6", 92.388, 67.230], ["M6", 113.988, 67.230],
]
sources.VSS = [
  ["M6", 16.788, 5.130], ["M6", 38.388, 5.130], ["M6", 59.988, 5.130], ["M6", 81.588, 5.130], ["M6", 103.188, 5.130],
  ["M6", 16.788, 10.530], ["M6", 38.388, 10.530], ["M6", 59.988, 10.530], ["M6", 81.588, 10.530], ["M6", 103.188, 10.530],
  ["M6", 16.788, 15.930], ["M6", 38.388, 15.930], ["M6", 59.988, 15.930], ["M6", 81.588, 15.930], ["M6", 103.188, 15.930],
  ["M6", 16.788, 21.330], ["M6", 38.388, 21.330], ["M6", 59.988, 21.330], ["M6", 81.588, 21.330], ["M6", 103.188, 21.330],
  ["M6", 16.788, 26.730], ["M6", 38.388, 26.730], ["M6", 59.988, 26.730], ["M6", 81.588, 26.730], ["M6", 103.188, 26.730],
  ["M6", 16.788, 32.130], ["M6", 38.388, 32.130], ["M6", 59.988, 32.130], ["M6", 81.588, 32.130], ["M6", 103.188, 32.130],
  ["M6", 16.788, 37.530], ["M6", 38.388, 37.530], ["M6", 59.988, 37.530], ["M6", 81.588, 37.530], ["M6", 103.188, 37.530],
  ["M6", 16.788, 42.930], ["M6", 38.388, 42.930], ["M6", 59.988, 42.930], ["M6", 81.588, 42.930], ["M6", 103.188, 42.930],
  ["M6", 16.788, 48.330], ["M6", 38.388, 48.330], ["M6", 59.988, 48.330], ["M6", 81.588, 48.330], ["M6", 103.188, 48.330],
  ["M6", 16.788, 53.730], ["M6", 38.388, 53.730], ["M6", 59.988, 53.730], ["M6", 81.588, 53.730], ["M6", 103.188, 53.730],
  ["M6", 16.788, 59.130], ["M6", 38.388, 59.130], ["M6", 59.988, 59.130], ["M6", 81.588, 59.130], ["M6", 103.188, 59.130],
  ["M6", 16.788, 64.530], ["M6", 38.388, 64.530], ["M6", 59.988, 64.530], ["M6", 81.588, 64.530], ["M6", 103.188, 64.530],
]
