# Test cases

The files here are inputs that the project wrote for its own checks, most of them bad. A patch is
applied to a copy in the build folder and never to `rtl/`, and a database script writes a copy
beside the stitched database.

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

The bad input `gating_equiv_skew_limit.patch` puts the skew limit of `grp_align` back to 384 bytes
(`SKEW_LIMIT`), as it was before release 2.0. The check must fail in the proof, with the alignment
commit of `grp_align` (`commit`) among the unproven `$equiv` cells (record gating-equiv-3).

```
make gating-equiv EQUIV_PATCH=tests/cases/gating_equiv_skew_limit.patch
```

## Spare flip-flops in the chain check

`tests/cases/spare_sce_on_scan_enable.tcl` copies the stitched database with the first spare
flip-flop's `SCE` moved from its tie onto the scan enable net. `make check-chains-bad-spare` runs
the chain check on that copy and passes only when the check fails on that flip-flop, so CI sees the
check fail on a spare with an untied pin.

## Spare flip-flop in use

`tests/cases/spare_flop_in_use.tcl` copies the stitched database with the first spare flip-flop put
into use as a metal change would do it. The spare takes the `CLK`, `RESET_B`, `SCE` and `D` nets of
the nearest flip-flop whose `Q` drives the next flip-flop's `SCD` directly, and is inserted into the
chain between those two. The chain check must pass on the copy in `build/flow/spare_in_use` and
report the spare on a chain one flip-flop longer. With `SPARE_CHAIN=0` the spare keeps those nets
but stays off the chains, with its `SCD` on its own `D` net, and the chain check must fail on the
copy in `build/flow/spare_unchained` with the spare clocked but on no chain.

```
openroad -no_init -no_splash -exit tests/cases/spare_flop_in_use.tcl
CHECK_ODB=build/flow/spare_in_use/tsi24.odb openroad -no_init -no_splash -exit scripts/check_chains.tcl
SPARE_CHAIN=0 openroad -no_init -no_splash -exit tests/cases/spare_flop_in_use.tcl
CHECK_ODB=build/flow/spare_unchained/tsi24.odb openroad -no_init -no_splash -exit scripts/check_chains.tcl
```
