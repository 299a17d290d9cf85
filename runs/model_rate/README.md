# Recovered rate over one second, bit-exact model

The requirement is that every recovered tributary rate averages under 0.01 ppm error over one second, judged on the bit-exact model. The specification (DPLL engines) judges it over the second that starts when the channel reaches its last stage, with the source up to 50 ppm off `B`. We ran the data path model with the DPLL on and found that the specification's stage lengths miss the target at the larger offsets. Stages of 64 x 4^s updates instead of 50 x 4^s meet it on every channel.

## Run

```
make -C model release BUILD=<dir> FILTER=stages_of_50
make -C model release BUILD=<dir> FILTER=stages_of_64
```

The load is 32 channels of 156.25 Mb/s (5 Gb/s) at seven words a cell, with `L` = 5,200 ticks and switch delays from 1 us to 7.3 us across the ten links. All sources start together, so their credits collide, the case of R1 in the *Design review*. `B` is the nominal increment of 156.25 Mb/s for every channel, and the sources sit from -50 to +50 ppm off it. The run waits until all 32 channels are in the last stage, then measures each NCO's phase (credits plus the accumulator as a fraction) at the start and end of the next second and compares the words earned with the source's words. The grant adds at most 31 cycles at either end, which is jitter and not rate. The peak phase error is the largest `|e - a/I|` of any sample from the start, against a ring margin of the reorder depth, four cells (11.5 us).

| Run | Simulated | Run time | Last stage reached | Worst rate error | Worst peak phase error | Result |
|---|---|---|---|---|---|---|
| 50 x 4^s updates (specification) | 6.57 s | 19 min 10 s | 5.571 s | 0.01682 ppm | 455.4 ns | fails on 9 of 32 channels |
| 64 x 4^s updates | 8.13 s | 23 min 28 s | 7.131 s | 0.00159 ppm | 427.3 ns | passes |

Run times are on one core of a 2.0 GHz Xeon. No channel had a late, early or missing cell or a re-arm, and the scoreboard found no error, in either run.

## Cause

Each stage runs 50 x 4^s updates of 2^17 ticks, which is 3.1 radians of its own natural frequency. A critically damped loop is left with `(1 + 3.1) e^-3.1`, about a fifth of its error, at each stage change, and the last stage, at 0.03 Hz, barely moves it within one second. What is left of a 50 ppm acquisition at 5.57 s is 0.017 ppm over the next second. It scales with the offset, so the channels beyond about 30 ppm fail. Stages of 64 x 4^s run 4.0 radians each, leave `5 e^-4`, a tenth, at each change, and bring the residue down to 0.0012 ppm. The last stage is then reached after 5,440 updates (7.13 s) instead of 4,250 (5.57 s), and the peak during acquisition does not change. A stage length that is a power of two also turns the stage counter's compare into a bit test.

Near zero offset the specification's run shows about +0.004 ppm on every channel, which the longer stages do not. We have not isolated it. The channels' words queue on the ingress bus, so each stamp carries up to about 250 ns that depends on where the other channels' words fall, and that pattern changes slowly as the sources drift apart from their common start. Stage 3 follows such wander while the last stage, half a second later, mostly does not.

## Per channel

| Channel | Source against B | Rate error, 50 x 4^s | Rate error, 64 x 4^s | Peak phase error, 50 x 4^s | Peak phase error, 64 x 4^s |
|---|---|---|---|---|---|
| 0 | +50.0 ppm | -0.01682 ppm (fails) | -0.00120 ppm | 427.3 ns | 427.3 ns |
| 1 | -50.0 ppm | +0.01646 ppm (fails) | +0.00081 ppm | 455.4 ns | 419.2 ns |
| 2 | +45.0 ppm | -0.01540 ppm (fails) | -0.00122 ppm | 386.4 ns | 386.4 ns |
| 3 | -45.0 ppm | +0.01593 ppm (fails) | +0.00085 ppm | 432.4 ns | 386.3 ns |
| 4 | +40.0 ppm | -0.01340 ppm (fails) | -0.00110 ppm | 338.5 ns | 338.5 ns |
| 5 | -40.0 ppm | +0.01426 ppm (fails) | +0.00077 ppm | 381.9 ns | 340.3 ns |
| 6 | +35.0 ppm | -0.01142 ppm (fails) | -0.00093 ppm | 311.1 ns | 311.1 ns |
| 7 | -35.0 ppm | +0.01275 ppm (fails) | +0.00068 ppm | 356.1 ns | 292.3 ns |
| 8 | +30.0 ppm | -0.00932 ppm | -0.00081 ppm | 271.9 ns | 271.9 ns |
| 9 | -30.0 ppm | +0.01131 ppm (fails) | +0.00067 ppm | 321.9 ns | 266.3 ns |
| 10 | +25.0 ppm | -0.00740 ppm | -0.00068 ppm | 231.0 ns | 231.0 ns |
| 11 | -25.0 ppm | +0.00990 ppm | +0.00044 ppm | 299.1 ns | 232.2 ns |
| 12 | +20.0 ppm | -0.00556 ppm | -0.00053 ppm | 186.1 ns | 192.5 ns |
| 13 | -20.0 ppm | +0.00826 ppm | +0.00048 ppm | 275.0 ns | 218.6 ns |
| 14 | +15.0 ppm | -0.00358 ppm | -0.00042 ppm | 184.3 ns | 196.2 ns |
| 15 | -15.0 ppm | +0.00689 ppm | +0.00039 ppm | 244.6 ns | 196.7 ns |
| 16 | +10.0 ppm | -0.00167 ppm | -0.00025 ppm | 184.7 ns | 186.9 ns |
| 17 | -10.0 ppm | +0.00554 ppm | +0.00018 ppm | 239.6 ns | 197.8 ns |
| 18 | +7.0 ppm | -0.00071 ppm | -0.00012 ppm | 188.8 ns | 188.8 ns |
| 19 | -7.0 ppm | +0.00447 ppm | +0.00006 ppm | 220.3 ns | 187.3 ns |
| 20 | +5.0 ppm | +0.00033 ppm | -0.00018 ppm | 200.4 ns | 200.4 ns |
| 21 | -5.0 ppm | +0.00426 ppm | +0.00008 ppm | 197.0 ns | 165.5 ns |
| 22 | +3.0 ppm | +0.00094 ppm | -0.00017 ppm | 209.2 ns | 209.2 ns |
| 23 | -3.0 ppm | +0.00417 ppm | +0.00004 ppm | 187.7 ns | 157.3 ns |
| 24 | +2.0 ppm | +0.00177 ppm | -0.00003 ppm | 220.8 ns | 220.8 ns |
| 25 | -2.0 ppm | +0.00370 ppm | +0.00012 ppm | 163.6 ns | 158.8 ns |
| 26 | +1.0 ppm | +0.00212 ppm | -0.00006 ppm | 229.6 ns | 229.6 ns |
| 27 | -1.0 ppm | +0.00385 ppm | +0.00000 ppm | 190.4 ns | 190.4 ns |
| 28 | +0.5 ppm | +0.00239 ppm | +0.00005 ppm | 238.3 ns | 238.3 ns |
| 29 | -0.5 ppm | +0.00400 ppm | +0.00029 ppm | 219.2 ns | 219.2 ns |
| 30 | +0.1 ppm | +0.00375 ppm | -0.00159 ppm | 250.0 ns | 250.0 ns |
| 31 | +0.0 ppm | +0.00410 ppm | +0.00019 ppm | 250.8 ns | 250.8 ns |

## Run again on commits a28abdb and 7424d46

The phase detector's rules changed (an update takes only a sample recorded at least 128 ticks before it, and the detector records again only after an update that took a sample), and the model's cell path was brought to the merge and playout rules P1 to P11. We ran `make -C model release FILTER=stages_of_64` again on the model of commit a28abdb. It passed in 892.6 s on this machine, shared with other jobs, with every channel's figures the same as in the table above to the digits printed:

```
    channel  0 +50.0 ppm: rate error -0.00120 ppm, peak phase error 427.3 ns, 282.9 ns in the window, 6203 updates
    channel 30  +0.1 ppm: rate error -0.00159 ppm, peak phase error 250.0 ns, 216.7 ns in the window, 6203 updates
    all channels in the last stage at 7.131 s; judged from 7.131 s to 8.131 s
    worst rate error 0.00159 ppm against 0.01 ppm, worst peak 427.3 ns against a margin of 11469 ns
```

It was run once more on the model of commit 7424d46, in which the detector waits 128 ticks from a discarded record after a missing cell, and passed in 883.8 s with every channel's line the same again. The load has no late, early or missing cell, so neither the cell-path rules nor that wait come into play. We did not count how many samples of this load were recorded within 128 ticks of their update tick. The run of 50 x 4^s updates was not repeated.

## Lone channel in CI

The model's unit tests run the same judgement on one 155.52 Mb/s channel, with the NCO, the phase detector and the DPLL fed with the stamps that the data path makes for a lone channel. A 70 ms run of the data path with the DPLL on loads exactly the same increments as this loop, so the loop stands for the data path without the other channels' queueing.

```
FAIL dpll_rate_target_loop
    +50 ppm: peak phase error 413.5 ns against a margin of 11523 ns, rate error -0.01715 ppm over the second from 5.57 s
    -50 ppm: peak phase error 412.5 ns against a margin of 11523 ns, rate error +0.01689 ppm over the second from 5.57 s
    +3 ppm: peak phase error 29.2 ns against a margin of 11523 ns, rate error -0.00113 ppm over the second from 5.57 s
PASS dpll_rate_target_loop_stages_of_64
    +50 ppm: peak phase error 413.5 ns against a margin of 11523 ns, rate error -0.00121 ppm over the second from 7.13 s
PASS dpll_rate_target_fails_without_stages
    without stages: peak phase error 98773 ns at 5.38 s against a margin of 11523 ns, rate error +2.151 ppm over the second from 5.6 s
```

The peak of 413.5 ns against the specification's 386 ns comes from the loop's steps, since an update holds for 2^17 ticks and takes effect 2,048 ticks after its sample. With the stages off and the last stage's gains from the start (`KP` = 28, `KI` = 41), the same source peaks at 98.8 us, well past the ring, and is still 2.2 ppm off over the second from 5.6 s, so the judgement fails as it should.

## Not checked

- Sources at other rates than 155.52 and 156.25 Mb/s, other `W`, and sources that pause, were not run with the DPLL on.
- The runs have no link loss, retrain or frame error, and no host write of an increment.
- The cause of the +0.004 ppm near zero offset in the specification's run is an explanation, not a measurement.
