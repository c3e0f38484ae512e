# Held nets that ECO 1 frees from its first attempt
# Written by the post-route ECO stage (6_0_eco_free_nets.txt of the edit
# variant) in run revb_eco1_2, whose attempts freed them one after another.
# They name nets of revision B's database up to release 1.2 (commit f4a724c),
# where eco/run.sh read this file, and mean nothing on a later database.
net4319
net5918
net5800
_32687_
net4874
_32808_
_01423_
_31477_
_01378_
_30384_
_05529_
net4947
net4864
_01102_
_02123_
_01101_
