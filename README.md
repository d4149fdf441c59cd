# sector_agent

## Test

```
make ci
```

This runs what CI runs, from a clean checkout: the sign-off checks `lock`, `design` and `bench`, synthesis and the layout through global placement with their constraint, macro and supply checks, an equivalence proof of the placed netlist against the RTL, `signoff run --early` on the placed DEF, the floorplan and scan check, and the bad inputs that each of the project's own checks must refuse. It ends with a line `N passed, N failed` and fails if any check fails. The tools behind each step are listed in `tools/README.rst`.
