# core of 278.478 x 185.760 um (5157 sites by 688 rows): cells after the scan swap
# 22876.2 um2 and macros 9173.8 um2 at 62% of the core
export CORE_AREA = 1.080 1.080 279.558 186.840
export DIE_AREA = 0 0 280.638 187.920
