# Illkirch-XTC, functional mode of revision A at the 1.1 GHz speed grade
# Revision A's functional constraints with clk_core at 909 ps. It is
# included ahead of the shared file so that func stays the main mode.
[[mode]]
name = "func"
sdc = ["constraints/func_1100.sdc"]
