// Frame-store controller model that answers fetch requests from its picture planes after a fixed latency.
`timescale 1ns/1ps

module tb_frame_store #(
  parameter int WIDTH_LIMIT = 8,
  parameter int HEIGHT_LIMIT = 4
) (
  input  logic        fs_clk,
  input  logic        fs_rst_n,
  input  logic        core_rst_n,
  input  int          crossing,
  input  logic        loaded,
  input  int          pictures_accepted,
  input  int          picture_width [8],
  input  int          picture_height [8],
  input  int          latency,
  input  int          fill_stall,
  input  int          request_stall,
  input  int          reset_kind,
  input  int          reset_beat,
  input  int          reset_after_words,
  input  int          cut_beats,
  input  int          words_checked,
  input  logic        packet_open,
  input  logic        hold_requests,
  input  int          seed,
  input  longint      core_cycle,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_data,
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [63:0] fill_data,
  output logic        reset_trigger,
  output longint      last_current_beat [WIDTH_LIMIT*HEIGHT_LIMIT],
  output int          requests_taken,
  output int          beats_sent,
  output int          beats_owed,
  output int          errors
);

  import tb_package::*;

  localparam int ROWS = 16 * HEIGHT_LIMIT;
  localparam int WORDS = 2 * WIDTH_LIMIT;
  localparam int PLANES = 9;
  localparam int RESET_FS = 2;
  localparam logic [31:0] FIRST_REQUEST = {2'd0, 2'd0, 10'd0, 10'd0, 2'd1, 6'd15};

  logic [63:0] frames [PLANES*ROWS*WORDS];

  typedef struct {
    logic [31:0] word;
    longint      due;
  } request_t;

  request_t    queue [$];
  request_t    active;
  logic        replying;
  int          beat;
  int          beat_count;
  longint      fs_cycle;
  logic [31:0] random_state;
  logic        expect_first;
  logic        announce_first;
  int          held_requests;
  int          old_beats;
  int          core_countdown;

  function automatic logic chance(input int percent);
    random_state = next_random(random_state);
    return (random_state % 100) < percent;
  endfunction

  // REQUEST FIELDS
  function automatic int request_beats(input logic [31:0] word);
    return (int'(word[7:6]) + 1) * (int'(word[5:0]) + 1);
  endfunction

  function automatic logic [63:0] beat_data(input logic [31:0] word, input int index);
    int picture;
    int plane;
    int words_wide;
    int row;
    int column;
    picture = int'(word[31:30]);
    plane = int'(word[29:28]);
    words_wide = int'(word[7:6]) + 1;
    row = int'(word[17:8]) + index / words_wide;
    column = int'(word[27:18]) / 8 + index % words_wide;
    return frames[((picture * 3 + plane) * ROWS + row) * WORDS + column];
  endfunction

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL [%0t] frame store: %s", $realtime, text);
  endtask

  // Requests of the previous picture may still be in flight when the next
  // PICTURE packet is taken, so the larger of the two sizes is allowed.
  task automatic check_request(input logic [31:0] word);
    int plane;
    int x;
    int y;
    int width_mb;
    int height_mb;
    int plane_width;
    plane = int'(word[29:28]);
    x = int'(word[27:18]);
    y = int'(word[17:8]);
    width_mb = 0;
    height_mb = 0;
    for (int p = pictures_accepted - 2; p < pictures_accepted; p++) begin
      if (p >= 0 && picture_width[p] > width_mb) begin
        width_mb = picture_width[p];
      end
      if (p >= 0 && picture_height[p] > height_mb) begin
        height_mb = picture_height[p];
      end
    end
    plane_width = plane == 0 ? 16 * width_mb : 8 * width_mb;
    if (word[31:30] == 2'd3 || plane > 2 || x % 8 != 0
        || x + 8 * (int'(word[7:6]) + 1) > plane_width
        || y + int'(word[5:0]) + 1 > 16 * height_mb) begin
      fail($sformatf("request %08h has a bad field or leaves the %0dx%0d picture", word, width_mb, height_mb));
    end
  endtask

  function automatic int owed();
    int total;
    total = replying ? beat_count - beat : 0;
    foreach (queue[i]) begin
      total = total + request_beats(queue[i].word);
    end
    return total;
  endfunction

  initial begin
    errors = 0;
    requests_taken = 0;
    beats_sent = 0;
    beats_owed = 0;
    fs_cycle = 0;
    replying = 1'b0;
    beat = 0;
    beat_count = 0;
    reset_trigger = 1'b0;
    expect_first = 1'b1;
    announce_first = 1'b0;
    held_requests = 0;
    old_beats = 0;
    core_countdown = 0;
    req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    foreach (last_current_beat[i]) begin
      last_current_beat[i] = -1;
    end
    foreach (frames[i]) begin
      frames[i] = '0;
    end
    wait (loaded);
    $readmemh({case_directory(), "/frames.hex"}, frames);
    random_state = 32'h9e3779b9 ^ seed;
  end

  // A core reset reaches the fs side after the crossing. Only a pin fall
  // after its first release counts.
  logic core_released = 1'b0;
  logic fs_released = 1'b0;

  always @(posedge core_rst_n) begin
    core_released = 1'b1;
  end

  always @(posedge fs_rst_n) begin
    fs_released = 1'b1;
  end

  always @(negedge core_rst_n) begin
    if (core_released) begin
      core_countdown = crossing;
    end
  end

  // REQUESTS AND REPLIES
  always @(posedge fs_clk or negedge fs_rst_n) begin
    if (!fs_rst_n) begin
      // The frame store drops every request it had accepted
      queue.delete();
      replying = 1'b0;
      beat = 0;
      beats_owed = 0;
      expect_first = 1'b1;
      announce_first = fs_released;
      held_requests = 0;
      old_beats = 0;
      core_countdown = 0;
      req_ready <= 1'b0;
      fill_valid <= 1'b0;
      fill_data <= '0;
    end else begin
      fs_cycle = fs_cycle + 1;

      // After a reset the first new request opens a picture. After a core
      // reset it may only follow the request held across the reset and the
      // beats owed for every request before it.
      if (req_valid && req_ready) begin
        request_t entry;
        check_request(req_data);
        if (held_requests > 0) begin
          held_requests = held_requests - 1;
          old_beats = old_beats + request_beats(req_data);
          $display("[%0t] frame store: request %08h held across the core reset taken, %0d beats owed from before it",
                   $realtime, req_data, old_beats);
        end else begin
          if (old_beats > 0) begin
            fail($sformatf("request %08h offered while %0d beats of requests from before the core reset are owed",
                           req_data, old_beats));
          end
          if (expect_first && req_data != FIRST_REQUEST) begin
            fail($sformatf("first request after a reset is %08h, expected %08h", req_data, FIRST_REQUEST));
          end
          if (expect_first && announce_first) begin
            $display("[%0t] frame store: first request after the reset, %08h", $realtime, req_data);
          end
          expect_first = 1'b0;
          announce_first = 1'b0;
        end
        entry.word = req_data;
        entry.due = fs_cycle + longint'(latency);
        queue.push_back(entry);
        requests_taken = requests_taken + 1;
      end
      req_ready <= !chance(request_stall) && !hold_requests;

      if (fill_valid && fill_ready) begin
        int picture;
        int plane;
        int row;
        int column;
        picture = int'(active.word[31:30]);
        plane = int'(active.word[29:28]);
        beats_sent = beats_sent + 1;
        if (old_beats > 0) begin
          old_beats = old_beats - 1;
          if (old_beats == 0) begin
            $display("[%0t] frame store: last beat owed from before the core reset sent", $realtime);
          end
        end

        // Arrival time of the last current-picture beat of each macroblock
        if (picture == 0) begin
          row = int'(active.word[17:8]) + beat / (int'(active.word[7:6]) + 1);
          column = int'(active.word[27:18]) + 8 * (beat % (int'(active.word[7:6]) + 1));
          last_current_beat[(row / 16) * WIDTH_LIMIT + column / (plane == 0 ? 16 : 8)] = core_cycle;
        end

        if (reset_kind == RESET_FS && !reset_trigger && words_checked >= reset_after_words
            && beat + 1 == reset_beat && beat_count == cut_beats && packet_open) begin
          reset_trigger = 1'b1;
          $display("[%0t] frame store: beat %0d of %0d for request %08h taken, %0d beats owed, reset follows",
                   $realtime, beat + 1, beat_count, active.word, owed() - 1);
        end

        beat = beat + 1;
        if (beat == beat_count) begin
          replying = 1'b0;
        end
      end

      if (!replying && queue.size() > 0) begin
        active = queue.pop_front();
        replying = 1'b1;
        beat = 0;
        beat_count = request_beats(active.word);
      end

      if (fill_valid && !fill_ready) begin
        fill_valid <= 1'b1;
      end else if (replying && fs_cycle >= active.due && !chance(fill_stall)) begin
        fill_valid <= 1'b1;
        fill_data <= beat_data(active.word, beat);
      end else begin
        fill_valid <= 1'b0;
      end

      if (core_countdown > 0) begin
        core_countdown = core_countdown - 1;
        if (core_countdown == 0 && !core_rst_n) begin
          expect_first = 1'b1;
          announce_first = 1'b1;
          held_requests = req_valid && !req_ready ? 1 : 0;
          old_beats = owed();
          $display("[%0t] frame store: core reset reached the port with %0d beats owed%s", $realtime, old_beats,
                   held_requests > 0 ? $sformatf(" and request %08h held", req_data) : "");
        end
      end

      beats_owed = owed();
    end
  end

endmodule
