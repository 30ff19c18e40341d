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

The bad input for the gated RTL leaves one load condition out of the enable of one clock gate, for
example the synchronous clear of a bank, and keeps the hold multiplexer as it is. The check must
fail with the registers behind that gate among the unproven `$equiv` cells. The patch is written
against the gated RTL and so cannot exist before that RTL is in `rtl/`. The check's failure on a
trial gating of `ptr_gen` is recorded in the run record gating-equiv-1.
