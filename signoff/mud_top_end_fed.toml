# mud_top with its grid fed only at the two ends of each TopMetal1 stripe, the worst case
# of the plan for a chip that reaches the stripes from the north and south edges alone.
# Written by scripts/ir_end_feed.py from the routed DEF; do not edit.
include = "signoff/mud_top.toml"
name = "mud_top-end-fed"

[power]
sources.VDD = [
  ["TopMetal1", 77.400, 1.000],
  ["TopMetal1", 77.400, 1745.360],
  ["TopMetal1", 177.400, 1.000],
  ["TopMetal1", 177.400, 1745.360],
  ["TopMetal1", 277.400, 1.000],
  ["TopMetal1", 277.400, 1745.360],
  ["TopMetal1", 377.400, 1.000],
  ["TopMetal1", 377.400, 1745.360],
  ["TopMetal1", 477.400, 1.000],
  ["TopMetal1", 477.400, 1745.360],
  ["TopMetal1", 577.400, 1.000],
  ["TopMetal1", 577.400, 1745.360],
  ["TopMetal1", 677.400, 1.000],
  ["TopMetal1", 677.400, 1745.360],
  ["TopMetal1", 777.400, 1.000],
  ["TopMetal1", 777.400, 1745.360],
  ["TopMetal1", 877.400, 1.000],
  ["TopMetal1", 877.400, 1745.360],
  ["TopMetal1", 977.400, 1.000],
  ["TopMetal1", 977.400, 1745.360],
  ["TopMetal1", 1077.400, 1.000],
  ["TopMetal1", 1077.400, 1745.360],
  ["TopMetal1", 1177.400, 1.000],
  ["TopMetal1", 1177.400, 1745.360],
  ["TopMetal1", 1277.400, 1.000],
  ["TopMetal1", 1277.400, 1745.360],
  ["TopMetal1", 1377.400, 1.000],
  ["TopMetal1", 1377.400, 1745.360],
  ["TopMetal1", 1477.400, 1.000],
  ["TopMetal1", 1477.400, 1745.360],
  ["TopMetal1", 1577.400, 1.000],
  ["TopMetal1", 1577.400, 1745.360],
  ["TopMetal1", 1677.400, 1.000],
  ["TopMetal1", 1677.400, 1745.360],
  ["TopMetal1", 1777.400, 1.000],
  ["TopMetal1", 1777.400, 1745.360],
  ["TopMetal1", 1877.400, 1.000],
  ["TopMetal1", 1877.400, 1745.360],
  ["TopMetal1", 1977.400, 1.000],
  ["TopMetal1", 1977.400, 1745.360],
  ["TopMetal1", 2077.400, 1.000],
  ["TopMetal1", 2077.400, 1745.360],
  ["TopMetal1", 2177.400, 1.000],
  ["TopMetal1", 2177.400, 1745.360],
  ["TopMetal1", 2277.400, 1.000],
  ["TopMetal1", 2277.400, 1745.360],
  ["TopMetal1", 2377.400, 1.000],
  ["TopMetal1", 2377.400, 1745.360],
  ["TopMetal1", 2477.400, 1.000],
  ["TopMetal1", 2477.400, 1745.360],
  ["TopMetal1", 2577.400, 1.000],
  ["TopMetal1", 2577.400, 1745.360],
]
sources.VSS = [
  ["TopMetal1", 27.400, 1.000],
  ["TopMetal1", 27.400, 1745.360],
  ["TopMetal1", 127.400, 1.000],
  ["TopMetal1", 127.400, 1745.360],
  ["TopMetal1", 227.400, 1.000],
  ["TopMetal1", 227.400, 1745.360],
  ["TopMetal1", 327.400, 1.000],
  ["TopMetal1", 327.400, 1745.360],
  ["TopMetal1", 427.400, 1.000],
  ["TopMetal1", 427.400, 1745.360],
  ["TopMetal1", 527.400, 1.000],
  ["TopMetal1", 527.400, 1745.360],
  ["TopMetal1", 627.400, 1.000],
  ["TopMetal1", 627.400, 1745.360],
  ["TopMetal1", 727.400, 1.000],
  ["TopMetal1", 727.400, 1745.360],
  ["TopMetal1", 827.400, 1.000],
  ["TopMetal1", 827.400, 1745.360],
  ["TopMetal1", 927.400, 1.000],
  ["TopMetal1", 927.400, 1745.360],
  ["TopMetal1", 1027.400, 1.000],
  ["TopMetal1", 1027.400, 1745.360],
  ["TopMetal1", 1127.400, 1.000],
  ["TopMetal1", 1127.400, 1745.360],
  ["TopMetal1", 1227.400, 1.000],
  ["TopMetal1", 1227.400, 1745.360],
  ["TopMetal1", 1327.400, 1.000],
  ["TopMetal1", 1327.400, 1745.360],
  ["TopMetal1", 1427.400, 1.000],
  ["TopMetal1", 1427.400, 1745.360],
  ["TopMetal1", 1527.400, 1.000],
  ["TopMetal1", 1527.400, 1745.360],
  ["TopMetal1", 1627.400, 1.000],
  ["TopMetal1", 1627.400, 1745.360],
  ["TopMetal1", 1727.400, 1.000],
  ["TopMetal1", 1727.400, 1745.360],
  ["TopMetal1", 1827.400, 1.000],
  ["TopMetal1", 1827.400, 1745.360],
  ["TopMetal1", 1927.400, 1.000],
  ["TopMetal1", 1927.400, 1745.360],
  ["TopMetal1", 2027.400, 1.000],
  ["TopMetal1", 2027.400, 1745.360],
  ["TopMetal1", 2127.400, 1.000],
  ["TopMetal1", 2127.400, 1745.360],
  ["TopMetal1", 2227.400, 1.000],
  ["TopMetal1", 2227.400, 1745.360],
  ["TopMetal1", 2327.400, 1.000],
  ["TopMetal1", 2327.400, 1745.360],
  ["TopMetal1", 2427.400, 1.000],
  ["TopMetal1", 2427.400, 1745.360],
  ["TopMetal1", 2527.400, 1.000],
  ["TopMetal1", 2527.400, 1745.360],
]
