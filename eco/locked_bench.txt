# Release 1.1's locked testbench on release 1.2's RTL: each run with the verdict it must give.
# tap and hard_resets read IDCODE and expect version 1 (0x15424001); release 1.2 reads
# 0x25424001. The other runs pass, so none of them sees the new LOP rule in what it checks.
virus PASS
singles PASS
sts12c PASS
alignment PASS
skew PASS
absence PASS
soft_resets PASS
hard_resets FAIL  IDCODE 25424001 after trst_n (expects version 1)
tap FAIL  IDCODE 25424001 and IDCODE 25424001 after IR 0001 (expects version 1)
registers PASS
ingress_events PASS
