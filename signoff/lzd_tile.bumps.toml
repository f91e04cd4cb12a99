# ============================================================================
# lzd_tile.bumps.toml: bump feed points of the tile's supply straps
# ============================================================================

# Written by scripts/bump_sources.py from build/pnr/lzd_tile/6_final.def, do not edit.
# One bump of each rail every 50 um on each M9 strap, rows from
# 11.300 um, each a 16 um pad given as points 4 um apart.

[power]
sources.VDD = [
  ["M9", 13.580, 3.300], ["M9", 13.580, 7.300], ["M9", 13.580, 11.300], ["M9", 13.580, 15.300], ["M9", 13.580, 19.300],
  ["M9", 13.580, 53.300], ["M9", 13.580, 57.300], ["M9", 13.580, 61.300], ["M9", 13.580, 65.300], ["M9", 13.580, 69.300],
  ["M9", 13.580, 103.300], ["M9", 13.580, 107.300], ["M9", 13.580, 111.300], ["M9", 13.580, 115.300], ["M9", 13.580, 119.300],
  ["M9", 13.580, 153.300], ["M9", 13.580, 157.300], ["M9", 13.580, 161.300], ["M9", 13.580, 165.300], ["M9", 13.580, 169.300],
  ["M9", 13.580, 203.300], ["M9", 13.580, 207.300], ["M9", 13.580, 211.300], ["M9", 13.580, 215.300], ["M9", 13.580, 219.300],
  ["M9", 13.580, 253.300], ["M9", 13.580, 257.300], ["M9", 13.580, 261.300], ["M9", 13.580, 265.300], ["M9", 13.580, 269.300],
  ["M9", 13.580, 303.300], ["M9", 13.580, 307.300], ["M9", 13.580, 311.300], ["M9", 13.580, 315.300], ["M9", 13.580, 319.300],
  ["M9", 13.580, 353.300], ["M9", 13.580, 357.300], ["M9", 13.580, 361.300], ["M9", 13.580, 365.300], ["M9", 13.580, 369.300],
  ["M9", 63.580, 3.300], ["M9", 63.580, 7.300], ["M9", 63.580, 11.300], ["M9", 63.580, 15.300], ["M9", 63.580, 19.300],
  ["M9", 63.580, 53.300], ["M9", 63.580, 57.300], ["M9", 63.580, 61.300], ["M9", 63.580, 65.300], ["M9", 63.580, 69.300],
  ["M9", 63.580, 103.300], ["M9", 63.580, 107.300], ["M9", 63.580, 111.300], ["M9", 63.580, 115.300], ["M9", 63.580, 119.300],
  ["M9", 63.580, 153.300], ["M9", 63.580, 157.300], ["M9", 63.580, 161.300], ["M9", 63.580, 165.300], ["M9", 63.580, 169.300],
  ["M9", 63.580, 203.300], ["M9", 63.580, 207.300], ["M9", 63.580, 211.300], ["M9", 63.580, 215.300], ["M9", 63.580, 219.300],
  ["M9", 63.580, 253.300], ["M9", 63.580, 257.300], ["M9", 63.580, 261.300], ["M9", 63.580, 265.300], ["M9", 63.580, 269.300],
  ["M9", 63.580, 303.300], ["M9", 63.580, 307.300], ["M9", 63.580, 311.300], ["M9", 63.580, 315.300], ["M9", 63.580, 319.300],
  ["M9", 63.580, 353.300], ["M9", 63.580, 357.300], ["M9", 63.580, 361.300], ["M9", 63.580, 365.300], ["M9", 63.580, 369.300],
  ["M9", 113.580, 3.300], ["M9", 113.580, 7.300], ["M9", 113.580, 11.300], ["M9", 113.580, 15.300], ["M9", 113.580, 19.300],
  ["M9", 113.580, 53.300], ["M9", 113.580, 57.300], ["M9", 113.580, 61.300], ["M9", 113.580, 65.300], ["M9", 113.580, 69.300],
  ["M9", 113.580, 103.300], ["M9", 113.580, 107.300], ["M9", 113.580, 111.300], ["M9", 113.580, 115.300], ["M9", 113.580, 119.300],
  ["M9", 113.580, 153.300], ["M9", 113.580, 157.300], ["M9", 113.580, 161.300], ["M9", 113.580, 165.300], ["M9", 113.580, 169.300],
  ["M9", 113.580, 203.300], ["M9", 113.580, 207.300], ["M9", 113.580, 211.300], ["M9", 113.580, 215.300], ["M9", 113.580, 219.300],
  ["M9", 113.580, 253.300], ["M9", 113.580, 257.300], ["M9", 113.580, 261.300], ["M9", 113.580, 265.300], ["M9", 113.580, 269.300],
  ["M9", 113.580, 303.300], ["M9", 113.580, 307.300], ["M9", 113.580, 311.300], ["M9", 113.580, 315.300], ["M9", 113.580, 319.300],
  ["M9", 113.580, 353.300], ["M9", 113.580, 357.300], ["M9", 113.580, 361.300], ["M9", 113.580, 365.300], ["M9", 113.580, 369.300],
  ["M9", 163.580, 3.300], ["M9", 163.580, 7.300], ["M9", 163.580, 11.300], ["M9", 163.580, 15.300], ["M9", 163.580, 19.300],
  ["M9", 163.580, 53.300], ["M9", 163.580, 57.300], ["M9", 163.580, 61.300], ["M9", 163.580, 65.300], ["M9", 163.580, 69.300],
  ["M9", 163.580, 103.300], ["M9", 163.580, 107.300], ["M9", 163.580, 111.300], ["M9", 163.580, 115.300], ["M9", 163.580, 119.300],
  ["M9", 163.580, 153.300], ["M9", 163.580, 157.300], ["M9", 163.580, 161.300], ["M9", 163.580, 165.300], ["M9", 163.580, 169.300],
  ["M9", 163.580, 203.300], ["M9", 163.580, 207.300], ["M9", 163.580, 211.300], ["M9", 163.580, 215.300], ["M9", 163.580, 219.300],
  ["M9", 163.580, 253.300], ["M9", 163.580, 257.300], ["M9", 163.580, 261.300], ["M9", 163.580, 265.300], ["M9", 163.580, 269.300],
  ["M9", 163.580, 303.300], ["M9", 163.580, 307.300], ["M9", 163.580, 311.300], ["M9", 163.580, 315.300], ["M9", 163.580, 319.300],
  ["M9", 163.580, 353.300], ["M9", 163.580, 357.300], ["M9", 163.580, 361.300], ["M9", 163.580, 365.300], ["M9", 163.580, 369.300],
  ["M9", 213.580, 3.300], ["M9", 213.580, 7.300], ["M9", 213.580, 11.300], ["M9", 213.580, 15.300], ["M9", 213.580, 19.300],
  ["M9", 213.580, 53.300], ["M9", 213.580, 57.300], ["M9", 213.580, 61.300], ["M9", 213.580, 65.300], ["M9", 213.580, 69.300],
  ["M9", 213.580, 103.300], ["M9", 213.580, 107.300], ["M9", 213.580, 111.300], ["M9", 213.580, 115.300], ["M9", 213.580, 119.300],
  ["M9", 213.580, 153.300], ["M9", 213.580, 157.300], ["M9", 213.580, 161.300], ["M9", 213.580, 165.300], ["M9", 213.580, 169.300],
  ["M9", 263.580, 3.300], ["M9", 263.580, 7.300], ["M9", 263.580, 11.300], ["M9", 263.580, 15.300], ["M9", 263.580, 19.300],
  ["M9", 263.580, 53.300], ["M9", 263.580, 57.300], ["M9", 263.580, 61.300], ["M9", 263.580, 65.300], ["M9", 263.580, 69.300],
  ["M9", 263.580, 103.300], ["M9", 263.580, 107.300], ["M9", 263.580, 111.300], ["M9", 263.580, 115.300], ["M9", 263.580, 119.300],
  ["M9", 263.580, 153.300], ["M9", 263.580, 157.300], ["M9", 263.580, 161.300], ["M9", 263.580, 165.300], ["M9", 263.580, 169.300],
  ["M9", 313.580, 3.300], ["M9", 313.580, 7.300], ["M9", 313.580, 11.300], ["M9", 313.580, 15.300], ["M9", 313.580, 19.300],
  ["M9", 313.580, 53.300], ["M9", 313.580, 57.300], ["M9", 313.580, 61.300], ["M9", 313.580, 65.300], ["M9", 313.580, 69.300],
  ["M9", 313.580, 103.300], ["M9", 313.580, 107.300], ["M9", 313.580, 111.300], ["M9", 313.580, 115.300], ["M9", 313.580, 119.300],
  ["M9", 313.580, 153.300], ["M9", 313.580, 157.300], ["M9", 313.580, 161.300], ["M9", 313.580, 165.300], ["M9", 313.580, 169.300],
  ["M9", 363.580, 3.300], ["M9", 363.580, 7.300], ["M9", 363.580, 11.300], ["M9", 363.580, 15.300], ["M9", 363.580, 19.300],
  ["M9", 363.580, 53.300], ["M9", 363.580, 57.300], ["M9", 363.580, 61.300], ["M9", 363.580, 65.300], ["M9", 363.580, 69.300],
  ["M9", 363.580, 103.300], ["M9", 363.580, 107.300], ["M9", 363.580, 111.300], ["M9", 363.580, 115.300], ["M9", 363.580, 119.300],
  ["M9", 363.580, 153.300], ["M9", 363.580, 157.300], ["M9", 363.580, 161.300], ["M9", 363.580, 165.300], ["M9", 363.580, 169.300],
]
sources.VSS = [
  ["M9", 38.580, 3.300], ["M9", 38.580, 7.300], ["M9", 38.580, 11.300], ["M9", 38.580, 15.300], ["M9", 38.580, 19.300],
  ["M9", 38.580, 53.300], ["M9", 38.580, 57.300], ["M9", 38.580, 61.300], ["M9", 38.580, 65.300], ["M9", 38.580, 69.300],
  ["M9", 38.580, 103.300], ["M9", 38.580, 107.300], ["M9", 38.580, 111.300], ["M9", 38.580, 115.300], ["M9", 38.580, 119.300],
  ["M9", 38.580, 153.300], ["M9", 38.580, 157.300], ["M9", 38.580, 161.300], ["M9", 38.580, 165.300], ["M9", 38.580, 169.300],
  ["M9", 38.580, 203.300], ["M9", 38.580, 207.300], ["M9", 38.580, 211.300], ["M9", 38.580, 215.300], ["M9", 38.580, 219.300],
  ["M9", 38.580, 253.300], ["M9", 38.580, 257.300], ["M9", 38.580, 261.300], ["M9", 38.580, 265.300], ["M9", 38.580, 269.300],
  ["M9", 38.580, 303.300], ["M9", 38.580, 307.300], ["M9", 38.580, 311.300], ["M9", 38.580, 315.300], ["M9", 38.580, 319.300],
  ["M9", 38.580, 353.300], ["M9", 38.580, 357.300], ["M9", 38.580, 361.300], ["M9", 38.580, 365.300], ["M9", 38.580, 369.300],
  ["M9", 88.580, 3.300], ["M9", 88.580, 7.300], ["M9", 88.580, 11.300], ["M9", 88.580, 15.300], ["M9", 88.580, 19.300],
  ["M9", 88.580, 53.300], ["M9", 88.580, 57.300], ["M9", 88.580, 61.300], ["M9", 88.580, 65.300], ["M9", 88.580, 69.300],
  ["M9", 88.580, 103.300], ["M9", 88.580, 107.300], ["M9", 88.580, 111.300], ["M9", 88.580, 115.300], ["M9", 88.580, 119.300],
  ["M9", 88.580, 153.300], ["M9", 88.580, 157.300], ["M9", 88.580, 161.300], ["M9", 88.580, 165.300], ["M9", 88.580, 169.300],
  ["M9", 88.580, 203.300], ["M9", 88.580, 207.300], ["M9", 88.580, 211.300], ["M9", 88.580, 215.300], ["M9", 88.580, 219.300],
  ["M9", 88.580, 253.300], ["M9", 88.580, 257.300], ["M9", 88.580, 261.300], ["M9", 88.580, 265.300], ["M9", 88.580, 269.300],
  ["M9", 88.580, 303.300], ["M9", 88.580, 307.300], ["M9", 88.580, 311.300], ["M9", 88.580, 315.300], ["M9", 88.580, 319.300],
  ["M9", 88.580, 353.300], ["M9", 88.580, 357.300], ["M9", 88.580, 361.300], ["M9", 88.580, 365.300], ["M9", 88.580, 369.300],
  ["M9", 138.580, 3.300], ["M9", 138.580, 7.300], ["M9", 138.580, 11.300], ["M9", 138.580, 15.300], ["M9", 138.580, 19.300],
  ["M9", 138.580, 53.300], ["M9", 138.580, 57.300], ["M9", 138.580, 61.300], ["M9", 138.580, 65.300], ["M9", 138.580, 69.300],
  ["M9", 138.580, 103.300], ["M9", 138.580, 107.300], ["M9", 138.580, 111.300], ["M9", 138.580, 115.300], ["M9", 138.580, 119.300],
  ["M9", 138.580, 153.300], ["M9", 138.580, 157.300], ["M9", 138.580, 161.300], ["M9", 138.580, 165.300], ["M9", 138.580, 169.300],
  ["M9", 138.580, 203.300], ["M9", 138.580, 207.300], ["M9", 138.580, 211.300], ["M9", 138.580, 215.300], ["M9", 138.580, 219.300],
  ["M9", 138.580, 253.300], ["M9", 138.580, 257.300], ["M9", 138.580, 261.300], ["M9", 138.580, 265.300], ["M9", 138.580, 269.300],
  ["M9", 138.580, 303.300], ["M9", 138.580, 307.300], ["M9", 138.580, 311.300], ["M9", 138.580, 315.300], ["M9", 138.580, 319.300],
  ["M9", 138.580, 353.300], ["M9", 138.580, 357.300], ["M9", 138.580, 361.300], ["M9", 138.580, 365.300], ["M9", 138.580, 369.300],
  ["M9", 188.580, 3.300], ["M9", 188.580, 7.300], ["M9", 188.580, 11.300], ["M9", 188.580, 15.300], ["M9", 188.580, 19.300],
  ["M9", 188.580, 53.300], ["M9", 188.580, 57.300], ["M9", 188.580, 61.300], ["M9", 188.580, 65.300], ["M9", 188.580, 69.300],
  ["M9", 188.580, 103.300], ["M9", 188.580, 107.300], ["M9", 188.580, 111.300], ["M9", 188.580, 115.300], ["M9", 188.580, 119.300],
  ["M9", 188.580, 153.300], ["M9", 188.580, 157.300], ["M9", 188.580, 161.300], ["M9", 188.580, 165.300], ["M9", 188.580, 169.300],
  ["M9", 238.580, 3.300], ["M9", 238.580, 7.300], ["M9", 238.580, 11.300], ["M9", 238.580, 15.300], ["M9", 238.580, 19.300],
  ["M9", 238.580, 53.300], ["M9", 238.580, 57.300], ["M9", 238.580, 61.300], ["M9", 238.580, 65.300], ["M9", 238.580, 69.300],
  ["M9", 238.580, 103.300], ["M9", 238.580, 107.300], ["M9", 238.580, 111.300], ["M9", 238.580, 115.300], ["M9", 238.580, 119.300],
  ["M9", 238.580, 153.300], ["M9", 238.580, 157.300], ["M9", 238.580, 161.300], ["M9", 238.580, 165.300], ["M9", 238.580, 169.300],
  ["M9", 288.580, 3.300], ["M9", 288.580, 7.300], ["M9", 288.580, 11.300], ["M9", 288.580, 15.300], ["M9", 288.580, 19.300],
  ["M9", 288.580, 53.300], ["M9", 288.580, 57.300], ["M9", 288.580, 61.300], ["M9", 288.580, 65.300], ["M9", 288.580, 69.300],
  ["M9", 288.580, 103.300], ["M9", 288.580, 107.300], ["M9", 288.580, 111.300], ["M9", 288.580, 115.300], ["M9", 288.580, 119.300],
  ["M9", 288.580, 153.300], ["M9", 288.580, 157.300], ["M9", 288.580, 161.300], ["M9", 288.580, 165.300], ["M9", 288.580, 169.300],
  ["M9", 338.580, 3.300], ["M9", 338.580, 7.300], ["M9", 338.580, 11.300], ["M9", 338.580, 15.300], ["M9", 338.580, 19.300],
  ["M9", 338.580, 53.300], ["M9", 338.580, 57.300], ["M9", 338.580, 61.300], ["M9", 338.580, 65.300], ["M9", 338.580, 69.300],
  ["M9", 338.580, 103.300], ["M9", 338.580, 107.300], ["M9", 338.580, 111.300], ["M9", 338.580, 115.300], ["M9", 338.580, 119.300],
  ["M9", 338.580, 153.300], ["M9", 338.580, 157.300], ["M9", 338.580, 161.300], ["M9", 338.580, 165.300], ["M9", 338.580, 169.300],
]
