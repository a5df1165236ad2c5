# Planted faults

CI plants faults in copies of the checkout and fails unless the project's own checks catch every one of them. `tools/mutation/draw.py` draws the faults into `faults.csv`, and `tools/mutation/run.py` plants them one at a time under `build/mutation/` and runs the check that each row names.

## Table

| Column | Content |
|---|---|
| `id` | M and a number, never reused |
| `seed` | seed of the draw that added the row |
| `category` | `rtl`, `model`, `host`, `constraints` or `flow` |
| `file`, `line` | where the fault goes |
| `operator` | name from the operator list below |
| `original` | whole text of the line before the fault |
| `mutated` | whole text of the line with the fault |
| `check` | command run from the root of the copy, which must fail |
| `status` | `open`, `equivalent`, `no-build` or `line-gone` |
| `reason` | why the row is no longer open |

We keep these rules:

- The table is committed before it is run. A draw only appends rows and never changes the fault of an existing row.
- Only open rows are planted. A row leaves the open set when its fault does not build or when its line is gone, and it stays in the file with the reason.
- A fault shown to be equivalent is marked `equivalent` with the argument, and another is drawn from the same file.
- At least three rows must be open, and at least one of them must be in the constraints or the flow settings.

## Drawing

```
python3 tools/mutation/draw.py --seed 1 model/fixed.py constraints/diabase_fdx.lpf \
  constraints/diabase_fdx.lpf rtl/link/link_rx_lane.sv rtl/link/link_tx_port.sv
```

Every listed file gets one draw, so a file is listed twice for two faults. A target written as `FILE:FIRST-LAST` draws only from those lines, so that a new block of logic gets its own faults. The draw picks a line at random among the lines to which at least one operator applies, then one of those operators, then one of its variants. Comments, declarations, port lists and messages are never drawn, and in the Makefile only the `DEVICE` line is. A draw can be repeated from the seed, the table as it stood before and the same file contents.

Before drawing, every open row whose line is gone is marked `line-gone`. Each new fault is built once (Verilator lint for SystemVerilog, a parse for Python, `make -n` for the Makefile). A fault that does not build is kept as `no-build` with the first error, and another is drawn from the same file.

`draw.py --list-targets` lists the files that can be drawn and the check tied to each. `draw.py --mark ID STATUS REASON` takes an open row out of the open set.

## Operators

| Operator | Files | Fault |
|---|---|---|
| `invert_condition` | SystemVerilog, Python | `if (c)` becomes `if (!(c))` |
| `swap_add_sub` | SystemVerilog, Python | one binary `+` becomes `-`, or the reverse |
| `constant_off_by_one` | SystemVerilog, Python | a constant gains or loses one (a one-bit constant flips) |
| `swap_compare_operands` | SystemVerilog, Python | `a < b` becomes `b < a` |
| `drop_saturation` | SystemVerilog, Python | a saturating call is replaced by its first argument |
| `change_bit_index` | SystemVerilog, Python | a constant index moves by one |
| `locate_other_pin` | LPF | a port takes the site of another port |
| `lvds_to_lvcmos25` | LPF | `IO_TYPE=LVDS` becomes `LVCMOS25` |
| `change_io_voltage` | LPF | `LVCMOS33` and `LVCMOS25` are swapped |
| `change_bank_vccio` | LPF | a bank VCCIO of 3.3 V and 2.5 V are swapped |
| `change_device` | Makefile | the device size changes |
| `change_package` | Makefile | the package changes |

The speed grade and the `FREQUENCY` values are left out of the list because only timing analysis reads them, and CI runs no place and route. `make seeds` sees them at a release.

## Running

`python3 tools/mutation/run.py` copies the checkout (`git ls-files -co --exclude-standard`) to `build/mutation/ID` for every open row. It finds the line at its number, else as the only match in the file or within 60 lines of the number, builds the copy, applies the fault, builds again and runs the check with a time-out of 600 s. Every distinct check also runs once on an unmutated copy, and a fault counts as caught only when that run passes. Up to eight rows run at a time (`--jobs`), and `--only ID ...` runs single rows.

The pack check starts from a copy of `build/synth`, and `tools/run_stage.py` runs synthesis again whenever an input differs. The target must therefore run after `make pack` in `make test`. Without a current synthesis the pack rows and their unmutated run each synthesize the whole design, which takes about five minutes instead of twenty seconds.

The run fails when a fault survives, when a line is gone, when a fault does not build, when a check fails or times out on the unmutated copy, or when fewer than three rows are open or none of them is in the constraints or flow settings. Every row and check leaves its log in `build/mutation/`, and the copy of a fault that was not caught is kept for inspection.
