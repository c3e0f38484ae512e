# Illkirch-XTC revision B

# Revision A settings
# Revision B runs the same RTL with the same synthesis and placement
# settings, so only the floorplan is set here.
include $(dir $(lastword $(MAKEFILE_LIST)))../reva/config.mk

# Outline
# The die keeps the revision A height and takes 93% of its width:
# 0.93 x 257.472 = 239.449 um, rounded to 4434 sites of 0.054 um, so
# 239.436 um. The core keeps the 2.160 um margins, 235.116 um (4354 sites).
export DIE_AREA = 0 0 239.436 162.540
export CORE_AREA = 2.160 2.160 237.276 160.380

# Clock entry
# clk_core keeps the revision A position over the channel of the second
# north pair. The pins and macro scripts centre that channel on it, and
# the north pins around it keep their revision A positions. The value is
# the unsnapped one that revision A's floorplan log prints, because the
# north pins are spaced from it before they are snapped to tracks.
export XTC_CLOCK_X = 98.675
