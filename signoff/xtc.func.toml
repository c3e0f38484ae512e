# Illkirch-XTC, functional mode of revisions A and B and of ECO 1
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
