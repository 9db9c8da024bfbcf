# Outline

# Written by flow/outline.py from 5648 flops at their scan area, 819411 um2 of cells
# and 1006218 um2 of macros, at 53% and 1.6:1.
OUTLINE_CELL_AREA = 819411.3
OUTLINE_MACRO_AREA = 1006218.4
OUTLINE_UTILIZATION = 0.53
CORE_AREA = 20.16 22.68 2363.04 1493.10
DIE_AREA = 0 0 2383.20 1515.78
