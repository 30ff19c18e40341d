# Test cases

The files here are bad inputs that the project wrote for its own checks. A patch is applied to a
copy in the build folder and never to `rtl/`.

## Gating equivalence

`make gating-equiv` applies each patch named in `EQUIV_PATCH`, in the order given, to its copy of
the working tree's RTL in `build/gating_equiv/gate` with `patch -p1`, so paths in a patch are
written as `git diff` writes them (`a/rtl/ptr_gen.sv`, `b/rtl/ptr_gen.sv`). A patch that does not
apply stops the check.

```
make gating-equiv EQUIV_PATCH=tests/cases/gating_equiv_missing_load.patch
```

The bad input `gating_equiv_missing_load.patch` leaves the NDF clear (`entry_clear`) out of the
enable of the eight entry gates of `ptr_gen` and keeps the hold multiplexer as it is. The check
must fail with the 24 `entry_ndf` bits among the unproven `$equiv` cells (record gating-equiv-2).

## Spare flip-flops in the chain check

`tests/cases/spare_sce_on_scan_enable.tcl` copies the stitched database with the first spare
flip-flop's `SCE` moved from its tie onto the scan enable net. `make check-chains-bad-spare` runs
the chain check on that copy and passes only when the check fails on that flip-flop, so CI sees the
check fail on a spare with an untied pin.
