# Release cases of the top-level testbench

The five release cases ran on the release binary of commit 679fbb7 (`make -C tb/top release`, links trained at the production lengths, five cases in parallel on a shared machine, 1,388 s of wall time in all). Each case trains the links, waits for the servo's lock, enables the channels and then checks every egress word against the reference model: words exact and in order, no loss, and latency constant and equal across channels within 0.6 us. All five pass.

| Case | Load | Simulated | Words checked | Lost | Latency, ns | Wall, s |
|---|---|---|---|---|---|---|
| `release_5g_ten` | 5.0 Gb/s on 5 channels (2.5G, 1.25G, two of 622.08M, 5.83M), ten links, framer at +30 ppm wandering 20 ppm | 23.9 ms | 1,592,849 | 0 | 115,568.2 to 115,790.3 | 1,201 |
| `release_5g_nine` | the same at -30 ppm on links 0 to 8, link 9 neither enabled nor connected | 23.9 ms | 1,591,590 | 0 | 115,574.9 to 115,795.4 | 1,116 |
| `release_5g_loss` | 5.0 Gb/s on 3 channels, link 4 lost for 5 ms in the middle | 23.8 ms | 1,589,227 | 0 | 50,058.5 to 50,213.0 | 1,128 |
| `release_lane_jitter` | 2.6 Gb/s, every lane at its own phase with 150 ps of edge jitter, a symbol of skew on two links | 4.7 ms | 53,412 | 0 | 50,372.4 to 50,496.6 | 534 |
| `release_reference_loss` | 2.0 Gb/s, both references stop for 200 us in mid-traffic | 7.7 ms | 21,712 | words of the outage only | 52,226.3 to 52,328.1 after the return | 387 |

The latency columns span every channel of the case, so the spread across channels and over time is 222 ns with ten links, 220 ns with nine and 155 ns through the link loss, against the 0.6 us that the testbench allows. With ten and with nine links no filler word was played and the fabric delivered every cell that the card sent except those still in flight at the end. Through the link loss the fabric switched two cells again, as re-spray does.

In the reference-loss case the words sent while the card was down and until it was configured again are counted as lost, which is the case's expectation. The core came back once, the servo locked again at 7,062.8 us, and the channels were enabled after that.

Not run here: the full-length runs of one second that the rate and time targets need, which are judged on the reference model (see the model run records), and any netlist simulation.
