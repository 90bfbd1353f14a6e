# core of 279.018 x 186.030 um (5167 sites by 689 rows): cells after the scan swap
# 23006.1 um2 and macros 9173.8 um2 at 62% of the core
export CORE_AREA = 1.080 1.080 280.098 187.110
export DIE_AREA = 0 0 281.178 188.190
