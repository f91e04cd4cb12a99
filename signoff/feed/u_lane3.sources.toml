# ============================================================================
# u_lane3.sources.toml: feed points of u_lane3 at the top's M7 straps
# ============================================================================

# Written by scripts/partition_feed.py from build/pnr/lzd_tile/6_final.def and
# build/pnr/lzd_lane/lzd_lane.lef, do not edit.
# u_lane3 is lzd_lane placed N at (251.868, 30.768).
# Each point is a via from a top M7 strap onto an M6 strap, in the
# partition's own coordinates, one line a strap.

[power]
sources.VDD = [
  ["M6", 13.812, 2.430], ["M6", 35.412, 2.430], ["M6", 57.012, 2.430], ["M6", 78.612, 2.430], ["M6", 100.212, 2.430],
  ["M6", 13.812, 7.830], ["M6", 35.412, 7.830], ["M6", 57.012, 7.830], ["M6", 78.612, 7.830], ["M6", 100.212, 7.830],
  ["M6", 13.812, 13.230], ["M6", 35.412, 13.230], ["M6", 57.012, 13.230], ["M6", 78.612, 13.230], ["M6", 100.212, 13.230],
  ["M6", 13.812, 18.630], ["M6", 35.412, 18.630], ["M6", 57.012, 18.630], ["M6", 78.612, 18.630], ["M6", 100.212, 18.630],
  ["M6", 13.812, 24.030], ["M6", 35.412, 24.030], ["M6", 57.012, 24.030], ["M6", 78.612, 24.030], ["M6", 100.212, 24.030],
  ["M6", 13.812, 29.430], ["M6", 35.412, 29.430], ["M6", 57.012, 29.430], ["M6", 78.612, 29.430], ["M6", 100.212, 29.430],
  ["M6", 13.812, 34.830], ["M6", 35.412, 34.830], ["M6", 57.012, 34.830], ["M6", 78.612, 34.830], ["M6", 100.212, 34.830],
  ["M6", 13.812, 40.230], ["M6", 35.412, 40.230], ["M6", 57.012, 40.230], ["M6", 78.612, 40.230], ["M6", 100.212, 40.230],
  ["M6", 13.812, 45.630], ["M6", 35.412, 45.630], ["M6", 57.012, 45.630], ["M6", 78.612, 45.630], ["M6", 100.212, 45.630],
  ["M6", 13.812, 51.030], ["M6", 35.412, 51.030], ["M6", 57.012, 51.030], ["M6", 78.612, 51.030], ["M6", 100.212, 51.030],
  ["M6", 13.812, 56.430], ["M6", 35.412, 56.430], ["M6", 57.012, 56.430], ["M6", 78.612, 56.430], ["M6", 100.212, 56.430],
  ["M6", 13.812, 61.830], ["M6", 35.412, 61.830], ["M6", 57.012, 61.830], ["M6", 78.612, 61.830], ["M6", 100.212, 61.830],
  ["M6", 13.812, 67.230], ["M6", 35.412, 67.230], ["M6", 57.012, 67.230], ["M6", 78.612, 67.230], ["M6", 100.212, 67.230],
]
sources.VSS = [
  ["M6", 3.012, 5.130], ["M6", 24.612, 5.130], ["M6", 46.212, 5.130], ["M6", 67.812, 5.130], ["M6", 89.412, 5.130], ["M6", 111.012, 5.130],
  ["M6", 3.012, 10.530], ["M6", 24.612, 10.530], ["M6", 46.212, 10.530], ["M6", 67.812, 10.530], ["M6", 89.412, 10.530], ["M6", 111.012, 10.530],
  ["M6", 3.012, 15.930], ["M6", 24.612, 15.930], ["M6", 46.212, 15.930], ["M6", 67.812, 15.930], ["M6", 89.412, 15.930], ["M6", 111.012, 15.930],
  ["M6", 3.012, 21.330], ["M6", 24.612, 21.330], ["M6", 46.212, 21.330], ["M6", 67.812, 21.330], ["M6", 89.412, 21.330], ["M6", 111.012, 21.330],
  ["M6", 3.012, 26.730], ["M6", 24.612, 26.730], ["M6", 46.212, 26.730], ["M6", 67.812, 26.730], ["M6", 89.412, 26.730], ["M6", 111.012, 26.730],
  ["M6", 3.012, 32.130], ["M6", 24.612, 32.130], ["M6", 46.212, 32.130], ["M6", 67.812, 32.130], ["M6", 89.412, 32.130], ["M6", 111.012, 32.130],
  ["M6", 3.012, 37.530], ["M6", 24.612, 37.530], ["M6", 46.212, 37.530], ["M6", 67.812, 37.530], ["M6", 89.412, 37.530], ["M6", 111.012, 37.530],
  ["M6", 3.012, 42.930], ["M6", 24.612, 42.930], ["M6", 46.212, 42.930], ["M6", 67.812, 42.930], ["M6", 89.412, 42.930], ["M6", 111.012, 42.930],
  ["M6", 3.012, 48.330], ["M6", 24.612, 48.330], ["M6", 46.212, 48.330], ["M6", 67.812, 48.330], ["M6", 89.412, 48.330], ["M6", 111.012, 48.330],
  ["M6", 3.012, 53.730], ["M6", 24.612, 53.730], ["M6", 46.212, 53.730], ["M6", 67.812, 53.730], ["M6", 89.412, 53.730], ["M6", 111.012, 53.730],
  ["M6", 3.012, 59.130], ["M6", 24.612, 59.130], ["M6", 46.212, 59.130], ["M6", 67.812, 59.130], ["M6", 89.412, 59.130], ["M6", 111.012, 59.130],
  ["M6", 3.012, 64.530], ["M6", 24.612, 64.530], ["M6", 46.212, 64.530], ["M6", 67.812, 64.530], ["M6", 89.412, 64.530], ["M6", 111.012, 64.530],
]
