# Fifth full-size place and route: the strict legaliser does not finish at 85 %

We packed, placed and routed the whole design once on this round's RTL (commit 999a016, run from commit b6e7487), with `PNR_LIMIT=80m make release`. That is four seeds side by side, `--placer static --no-tmdriv --router router2`, with no allow-fail or allow-unconstrained option. No seed finished placing, so there is again no routed timing, hold, crossing report, placement picture or bitstream.

## Netlist

| | Commit a28443a (CI) | Commit 999a016 |
|---|---|---|
| LUT4s before packing | 67,146 (80 %) | 67,664 (80 %) |
| Logic cells after packing | 70,524 (84 %) | 71,162 (85 %) |
| Flip-flops | | 57,677 (68 %) |
| DP16KD | | 171 of 208 |
| MULT18X18D | | 26 of 156 |

Yosys counts 53,314 LUT4, 5,450 CCU2C and 57,677 flip-flops. The 638 more logic cells come from this round's egress timing rework: 241 LUT4s out of context, more in the whole design.

## Placement

On every seed the static placer's analytical part ended after about three minutes (600 iterations), and strict legalisation of 86,702 cells began at 21:41. It was still running when the limit ended nextpnr at 80 minutes, 77 minutes later, on all four seeds. In the fourth run, netlist K at 79 % legalised in 1.2 and 1.9 minutes on two seeds without timing weights. Netlist H, at 77 % but with more synchronous clears kept in the flip-flops, still ran for over 20 minutes. The third run, at 88 % with every clear built in logic, placed in about 30 minutes. This netlist keeps only the NCO channels' clears, like K. At 85 % of the logic cells the legaliser does not finish, so size alone now stops the flow before routing.

## What did not run

There is no placed design, so there is no routing, Fmax, hold figure, routed crossing check (`scripts/cdc_report.py`), placement picture or bitstream. nextpnr exited with the limit's status 124 on every seed, and `scripts/timing_report.py` reported:

```
| hold violations | | unknown | unknown | unknown | unknown |
| result | | MISSED | MISSED | MISSED | MISSED |
build/pnr/seed1: missing report.json
committed seed MISSED, 0 of 3 other seeds met
``` The release checks that do not need a layout ran on the same RTL:

- the six release cases of the top-level testbench passed (commit b6e7487). With ten links the latency across channels spans 145.8 ns, with nine 140.7 ns and through the link loss 59.5 ns, and no word was lost. `release_servo_switch_valid` took 2,055 s of wall time.
- the Icarus four-state run passed;
- line coverage over the CI cases is 97.2 % (4,818 of 4,959 lines, commit 6fe3a40);
- the stand-in crossings of `make crossings` are unchanged: seed 4's right phase sampler is again at 1.553 ns against 1.50 ns.
