// Test cases of the link queue testbench, included in its module.

task automatic expect_that(input bit condition, input string message);
  if (!condition) error(message);
endtask

task automatic defaults();
  source_gap      = 0;
  merge_gap       = 0;
  corrupt_forward = 0;
  corrupt_reverse = 0;
  up_skew         = 0;
  line_delay      = 120;
  near_merge_gap  = 0;
  reverse_gap     = 0;
  header_checks   = 1'b1;
  time_period     = 0;
  time_hold       = 40;
endtask

// Cells in order and exact over three clean links at full rate.
task automatic test_in_order();
  $display("TEST in_order");
  defaults();
  start_all();
  cells_to_send = 3000;
  drain(2000);
  expect_that(duplicates == 0, "duplicates on clean links");
  expect_that(crc_errors == 0 && replays == 0 && sequence_drops == 0, "drops or replays on clean links");
  expect_that(frames_received == cells_to_send, $sformatf("far ends accepted %0d frames, not %0d", frames_received, cells_to_send));
  expect_that(frames_sent == cells_to_send, $sformatf("near ends sent %0d frames, not %0d", frames_sent, cells_to_send));
  expect_that(acks_ignored == 0 && far_acks_ignored == 0,
              $sformatf("%0d and %0d acks beyond the cells sent on clean links", acks_ignored, far_acks_ignored));

  // A snapshot with clear holds the counts, and the next snapshot reads zero.
  begin
    longint sent_before, sent_after, sprayed_before, sprayed_after;
    logic [31:0] value;
    snapshot_all(1'b1);
    link_counter(1'b0, 8, sent_before);
    core_read(16'h0116, value);
    sprayed_before = value;
    snapshot_all(1'b0);
    link_counter(1'b0, 8, sent_after);
    core_read(16'h0116, value);
    sprayed_after = value;
    expect_that(sent_before == cells_to_send && sent_after == 0,
                $sformatf("FRAMES_SENT reads %0d at a snapshot with clear and %0d after it", sent_before, sent_after));
    expect_that(sprayed_before == cells_to_send && sprayed_after == 0,
                $sformatf("CELLS_SPRAYED reads %0d at a snapshot with clear and %0d after it", sprayed_before, sprayed_after));
  end
  finish_test("in_order");
endtask

// Corrupted pairs in both directions: frames and acknowledgements are lost and replayed.
task automatic test_crc_replay();
  $display("TEST crc_replay");
  defaults();
  corrupt_forward = 1500;
  corrupt_reverse = 400;
  source_gap      = 4;
  start_all();
  cells_to_send = 3000;
  drain(4000);
  expect_that(crc_errors > 0, "no CRC error was counted");
  expect_that(replays > 0, "no replay was counted");
  expect_that(duplicates == 0, "duplicates without a link loss");
  finish_test("crc_replay");
endtask

// A slow merge fills the RX FIFOs: XOFF holds the senders and no frame finds a full FIFO.
bit xoff_seen;
always @(posedge link_clk) if (|xoff_sent) xoff_seen <= 1'b1;

task automatic test_xoff();
  $display("TEST xoff");
  defaults();
  merge_gap = 100;
  start_all();
  xoff_seen     = 1'b0;
  cells_to_send = 1500;
  drain(6000);
  expect_that(xoff_seen, "XOFF was never sent");
  expect_that(full_drops == 0, $sformatf("%0d frames found the RX FIFO full", full_drops));
  expect_that(duplicates == 0, "duplicates without a link loss");
  finish_test("xoff");
endtask

// Link 1 is cut in mid-traffic: its ring is re-sprayed onto links 0 and 2.
task automatic test_respray();
  longint counted;
  $display("TEST respray");
  defaults();
  header_checks = 1'b0;
  merge_gap = 20;
  start_all();
  cells_to_send = 3000;
  wait (next_id >= 1000);
  line_cut[1] = 1'b1;
  #20us;
  line_cut[1] = 1'b0;
  drain(4000);
  queue_counter(17, counted);
  expect_that(respray_seen > 0, "nothing was re-sprayed");
  expect_that(counted == longint'(respray_seen), $sformatf("RESPRAYED counts %0d, %0d seen", counted, respray_seen));
  finish_test("respray");
endtask

// The far end of link 2 is reset while its RX FIFO holds unread cells.
task automatic test_far_link_reset();
  logic [31:0] value;
  $display("TEST far_link_reset");
  defaults();
  header_checks = 1'b0;
  merge_gap = 40;
  start_all();
  cells_to_send = 3000;
  wait (next_id >= 1000);
  merge_gap = 1000;
  wait (merge_level[2] >= 10'd160);
  $display("  RX FIFO 2 holds %0d words at the reset", merge_level[2]);
  far_link_reset[2] = 1'b1;
  #5us;
  @(negedge link_clk);
  far_link_reset[2] = 1'b0;
  link_read(16'h0400 + 16'(32 * (LINKS + 2) + 9), value);
  expect_that(value == 32'd0, $sformatf("FRAMES_RECEIVED of the reset end reads %h just after the reset", value));
  merge_gap = 0;
  drain(4000);
  expect_that(respray_seen > 0, "the near ring of link 2 was not re-sprayed");
  finish_test("far_link_reset");
endtask

// The near end of link 0 is reset in mid-traffic: TX FIFO flushed, ring kept and re-sprayed.
task automatic test_near_link_reset();
  $display("TEST near_link_reset");
  defaults();
  header_checks = 1'b0;
  merge_gap = 20;
  start_all();
  cells_to_send = 3000;
  wait (next_id >= 1200);
  near_link_reset[0] = 1'b1;
  #3us;
  near_link_reset[0] = 1'b0;
  drain(4000);
  expect_that(respray_seen > 0, "the ring of link 0 was not re-sprayed");
  finish_test("near_link_reset");
endtask

// The near card's core is reset in mid-traffic. Cells not yet sent are lost,
// the links stay up, and the queues take up the framers' sequence again.
task automatic test_near_core_reset();
  logic [31:0] value;
  $display("TEST near_core_reset");
  defaults();
  merge_gap = 20;
  start_all();
  cells_to_send = 3000;
  wait (next_id >= 1000);
  @(negedge core_clk);
  near_core_reset = 1'b1;
  #1us;
  @(negedge core_clk);
  near_core_reset = 1'b0;
  may_lose_below  = next_id;
  core_read(16'h0400 + 16'd16, value);
  expect_that(value != 32'hDEAD_BEEF, "QUEUE_STATUS gave no answer just after the core reset");
  drain(4000);
  expect_that(crc_errors == 0, "CRC errors without corruption");
  finish_test("near_core_reset");
endtask

// The far card's core is reset in mid-traffic: its RX FIFOs are flushed with
// the links up, and the near ends replay every cell that was not read.
task automatic test_far_core_reset();
  $display("TEST far_core_reset");
  defaults();
  merge_gap = 40;
  start_all();
  cells_to_send = 3000;
  wait (next_id >= 1000);
  @(negedge core_clk);
  far_core_reset = 1'b1;
  #2us;
  @(negedge core_clk);
  far_core_reset = 1'b0;
  drain(4000);
  expect_that(replays > 0, "the flushed cells were not replayed");
  finish_test("far_core_reset");
endtask

// The far core is reset at every phase of a frame in turn, two link cycles
// apart, so that one reset lands between the last word of a frame written
// to an RX FIFO and its commit. Each time the links must carry on.
task automatic test_far_core_reset_phases();
  $display("TEST far_core_reset_phases");
  defaults();
  start_all();
  cells_to_send = 6000;
  for (int phase = 0; phase < 88; phase += 2) begin
    int errors_before;
    errors_before = errors;
    @(posedge link[0].far_rx_write_commit);
    repeat (phase) @(posedge link_clk);
    @(negedge core_clk);
    far_core_reset = 1'b1;
    #1us;
    @(negedge core_clk);
    far_core_reset = 1'b0;
    #4us;
    if (errors > errors_before && errors_before == 0)
      $display("  first failure after the reset %0d link cycles after a commit on link 0", phase);
  end
  drain(4000);
  expect_that(replays > 0, "the flushed cells were not replayed");
  finish_test("far_core_reset_phases");
endtask

// Every link is cut at once, so no ring can be re-sprayed. Each queue drops
// its cells when its link comes back and counts them in RESPRAY_DROPS.
task automatic test_all_links_cut();
  longint dropped;
  int     lost;
  $display("TEST all_links_cut");
  defaults();
  header_checks = 1'b0;
  merge_gap = 20;
  start_all();
  cells_to_send = 2000;
  wait (next_id >= 800);
  line_cut = '1;
  may_lose_below = next_id;
  #10us;
  line_cut = '0;
  drain(4000);
  queue_counter(18, dropped);
  lost = 0;
  for (int id = 0; id < may_lose_below; id++) lost += int'(!received.exists(id));
  $display("  RESPRAY_DROPS counts %0d, %0d cells lost", dropped, lost);
  expect_that(dropped > 0, "no cell was dropped");
  expect_that(longint'(lost) <= dropped, $sformatf("%0d cells lost but RESPRAY_DROPS counts only %0d", lost, dropped));
  finish_test("all_links_cut");
endtask

// 2.4 us each way, more than the replay timeout allows for: replays start
// while frames are in flight, and acks for them then pass the replay point.
task automatic test_long_delay();
  $display("TEST long_delay");
  defaults();
  line_delay = 300;
  start_all();
  cells_to_send = 2000;
  drain(4000);
  expect_that(replays > 0, "no replay with a round trip longer than the timeout");
  expect_that(duplicates == 0, "duplicates without a link loss");
  expect_that(acks_ignored == 0 && far_acks_ignored == 0,
              $sformatf("%0d and %0d acks beyond the cells sent", acks_ignored, far_acks_ignored));
  finish_test("long_delay");
endtask

// Ends come up 3 us apart: the first frames are lost and replayed.
task automatic test_up_skew();
  $display("TEST up_skew");
  defaults();
  up_skew = 375;
  start_all();
  cells_to_send = 1000;
  drain(2000);
  expect_that(duplicates == 0, "duplicates without a link loss");
  finish_test("up_skew");
endtask

// LINK_ENABLE keeps the spray off link 1.
task automatic test_link_enable();
  logic [31:0] value;
  int on_link_1;
  $display("TEST link_enable");
  defaults();
  start_all();
  core_write(16'h0104, 32'h0000_0005);
  core_read(16'h0104, value);
  expect_that(value == 32'h0000_0005, $sformatf("LINK_ENABLE reads %h", value));
  cells_to_send = 1000;
  drain(2000);
  on_link_1 = 0;
  foreach (sprayed_to[id]) if (sprayed_to[id] == 1) on_link_1++;
  expect_that(on_link_1 == 0, $sformatf("%0d cells went to the disabled link", on_link_1));
  finish_test("link_enable");
endtask

// Waits until every cell has left its source and every reverse cell has
// been merged, or the limit has passed.
task automatic wait_traffic(input int limit_us);
  for (int t = 0; t < limit_us * 100; t++) begin
    bit done;
    done = next_id == cells_to_send;
    for (int l = 0; l < LINKS; l++) done &= reverse_taken[l] == reverse_to_send;
    if (done) break;
    @(posedge core_clk);
  end
endtask

// Cells both ways at full rate: every ack and XOFF bit in a header, cell
// frames and idle sets alike, is checked against the merge and RX FIFO of
// the end that sends it, and each ring against the reads at the other end.
task automatic test_two_way();
  $display("TEST two_way");
  defaults();
  start_all();
  cells_to_send   = 3000;
  reverse_to_send = 1000;
  ring_polling    = 1'b1;
  fork
    poll_rings();
  join_none
  wait_traffic(2000);
  stop_polling();
  drain(2000);
  expect_that(duplicates == 0, "duplicates on clean links");
  expect_that(crc_errors == 0 && replays == 0 && sequence_drops == 0, "drops or replays on clean links");
  expect_that(reverse_crc_errors == 0 && reverse_replays == 0 && reverse_sequence_drops == 0,
              "drops or replays of reverse cells on clean links");
  expect_that(frames_sent == cells_to_send && frames_received == cells_to_send,
              $sformatf("near ends sent %0d frames and far ends accepted %0d, not %0d", frames_sent, frames_received,
                        cells_to_send));
  expect_that(reverse_frames_sent == 3 * reverse_to_send && reverse_frames_received == 3 * reverse_to_send,
              $sformatf("far ends sent %0d frames and near ends accepted %0d, not %0d", reverse_frames_sent,
                        reverse_frames_received, 3 * reverse_to_send));
  expect_that(acks_ignored == 0 && far_acks_ignored == 0,
              $sformatf("%0d and %0d acks beyond the cells sent on clean links", acks_ignored, far_acks_ignored));
  expect_that(frame_acks[0] > 100 && frame_acks[1] > 100,
              $sformatf("only %0d and %0d cell frames carried an ack", frame_acks[0], frame_acks[1]));
  expect_that(ring_checks > 100, $sformatf("QUEUE_STATUS checked only %0d times", ring_checks));
  finish_test("two_way");
endtask

// The near merge is slow while the near ends send at full rate, so the near
// RX FIFOs pass 48 cells and XOFF goes out in the near ends' cell frames.
task automatic test_two_way_xoff();
  $display("TEST two_way_xoff");
  defaults();
  near_merge_gap = 100;
  start_all();
  cells_to_send   = 2400;
  reverse_to_send = 300;
  ring_polling    = 1'b1;
  fork
    poll_rings();
  join_none
  wait_traffic(6000);
  stop_polling();
  drain(6000);
  expect_that(frame_xoff[0] > 0, "no near cell frame carried XOFF");
  expect_that(reverse_full_drops == 0, $sformatf("%0d reverse frames found the near RX FIFO full", reverse_full_drops));
  expect_that(duplicates == 0, "duplicates without a link loss");
  expect_that(acks_ignored == 0 && far_acks_ignored == 0,
              $sformatf("%0d and %0d acks beyond the cells sent", acks_ignored, far_acks_ignored));
  finish_test("two_way_xoff");
endtask

// Corrupted pairs both ways with cells both ways: acks in lost frames are
// made good by later headers, and every header sent is still exact.
task automatic run_two_way_replay();
  defaults();
  corrupt_forward = 1500;
  corrupt_reverse = 1500;
  source_gap      = 4;
  reverse_gap     = 12;
  start_all();
  cells_to_send   = 1500;
  reverse_to_send = 500;
  drain(4000);
  expect_that(replays > 0 && reverse_replays > 0, "no replay counted in one direction");
  expect_that(duplicates == 0, "duplicates without a link loss");
endtask

task automatic test_two_way_replay();
  $display("TEST two_way_replay");
  run_two_way_replay();
  finish_test("two_way_replay");
endtask

// Time messages both ways on every link while cells go both ways at full
// rate. Each request must go out exactly once although its valid stays high
// after the K23.7 pair, each good message must arrive once and in order, one
// damaged in each direction must be dropped and counted as a CRC error, and
// the cell streams must be exact, with no replay and no sequence drop.
// Messages come a few hundred times faster than in service, and each delays
// the acknowledgements behind it by ten pairs, so the line is kept at
// 0.48 us each way to stay clear of the replay timeout.
task automatic test_time_messages();
  int sent [2], received [2], damaged [2], left;
  $display("TEST time_messages");
  defaults();
  line_delay = 60;
  start_all();
  cells_to_send   = 3000;
  reverse_to_send = 1000;
  time_period     = 1000;
  fork
    begin
      wait (time_sent[0][1] >= 5 && time_sent[1][2] >= 5);
      damage_time_forward[1] = 1'b1;
      damage_time_reverse[2] = 1'b1;
    end
  join_none
  wait_traffic(2000);
  time_period = 0;
  #10us;
  drain(2000);
  for (int e = 0; e < 2; e++) begin
    sent[e] = 0; received[e] = 0; damaged[e] = 0;
    for (int l = 0; l < LINKS; l++) begin
      sent[e]     += time_sent[e][l];
      received[e] += time_received[e][l];
      damaged[e]  += time_skipped[e][l];
      left = time_expected[e][l].size();
      expect_that(left == 0, $sformatf("link %0d: %0d time messages %s never arrived", l, left, e ? "far to near" : "near to far"));
      expect_that(time_skipped[e][l] == time_damaged[e][l],
                  $sformatf("link %0d: %0d time messages %s missed, %0d damaged on the line", l, time_skipped[e][l],
                            e ? "far to near" : "near to far", time_damaged[e][l]));
    end
  end
  $display("  time messages near to far: sent %0d, received %0d, damaged %0d; far to near: %0d, %0d, %0d; %0d between two cell frames",
           sent[0], received[0], damaged[0], sent[1], received[1], damaged[1], time_between_frames);
  expect_that(sent[0] >= 30 && sent[1] >= 30, "too few time messages sent");
  expect_that(damaged[0] == 1 && damaged[1] == 1, "a damaged time message in each direction was not seen");
  expect_that(time_between_frames > 0, "no time message went between two cell frames");
  expect_that(crc_errors == longint'(damaged[0]) && reverse_crc_errors == longint'(damaged[1]),
              $sformatf("CRC_ERRORS counts %0d and %0d, not the damaged time messages", crc_errors, reverse_crc_errors));
  expect_that(replays == 0 && reverse_replays == 0 && sequence_drops == 0 && reverse_sequence_drops == 0,
              "a time message disturbed the cell stream");
  expect_that(frames_sent == cells_to_send && frames_received == cells_to_send,
              $sformatf("near ends sent %0d frames and far ends accepted %0d, not %0d", frames_sent, frames_received,
                        cells_to_send));
  expect_that(duplicates == 0, "duplicates on clean links");
  expect_that(acks_ignored == 0 && far_acks_ignored == 0, "acks beyond the cells sent on clean links");
  finish_test("time_messages");
endtask

// A replay that falls in the cycle in which a new ack is checked. The ack
// must still move the next frame up to it (rule L3), or the framer waits
// for a cell that the core no longer sends and the link stops. Lone cells
// are sent over a range of line delays around the replay timeout, so that
// for one of them the ack arrives exactly as the timer expires (at 191
// link cycles with the present pipelines).
task automatic test_replay_meets_ack();
  int total_errors;
  $display("TEST replay_meets_ack");
  defaults();
  total_errors = 0;
  for (int delay = REPLAY_DELAY_FIRST; delay <= REPLAY_DELAY_LAST; delay++) begin
    line_delay = delay;
    start_all();
    for (int c = 1; c <= 4 * LINKS; c++) begin
      cells_to_send = c;
      repeat (1500) @(posedge core_clk);
    end
    drain(200);
    $display("  line delay %0d: replays %0d", delay, replays);
    total_errors += errors;
  end
  errors = total_errors;
  finish_test("replay_meets_ack");
endtask

// +test=NAME runs one test alone.
function automatic bit selected(input string name);
  string only;
  return !$value$plusargs("test=%s", only) || only == name;
endfunction

task automatic link_test_sequence();
  if (selected("in_order")) test_in_order();
  if (selected("crc_replay")) test_crc_replay();
  if (selected("xoff")) test_xoff();
  if (selected("respray")) test_respray();
  if (selected("far_link_reset")) test_far_link_reset();
  if (selected("near_link_reset")) test_near_link_reset();
  if (selected("near_core_reset")) test_near_core_reset();
  if (selected("far_core_reset")) test_far_core_reset();
  if (selected("far_core_reset_phases")) test_far_core_reset_phases();
  if (selected("all_links_cut")) test_all_links_cut();
  if (selected("long_delay")) test_long_delay();
  if (selected("up_skew")) test_up_skew();
  if (selected("link_enable")) test_link_enable();
  if (selected("two_way")) test_two_way();
  if (selected("two_way_xoff")) test_two_way_xoff();
  if (selected("two_way_replay")) test_two_way_replay();
  if (selected("time_messages")) test_time_messages();
  if (selected("replay_meets_ack")) test_replay_meets_ack();
endtask
