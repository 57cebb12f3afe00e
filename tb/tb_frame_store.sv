// Frame-store controller model that answers fetch requests from its picture planes after a fixed latency.
`timescale 1ns/1ps

module tb_frame_store (
  input  logic        fs_clk,
  input  logic        fs_rst_n,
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
  input  int          words_checked,
  input  int          seed,
  input  longint      core_cycle,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [31:0] req_data,
  output logic        fill_valid,
  input  logic        fill_ready,
  output logic [63:0] fill_data,
  output logic        reset_trigger,
  output longint      last_current_beat [32],
  output int          requests_taken,
  output int          beats_sent,
  output int          beats_owed,
  output int          errors
);

  import tb_package::*;

  localparam int ROWS = 64;
  localparam int WORDS = 16;
  localparam int PLANES = 9;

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
      $display("BENCH FAIL [%0t] request %08h has a bad field or leaves the %0dx%0d picture",
               $realtime, word, width_mb, height_mb);
      errors = errors + 1;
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

  // REQUESTS AND REPLIES
  always @(posedge fs_clk or negedge fs_rst_n) begin
    if (!fs_rst_n) begin
      // The frame store drops every request it had accepted
      queue.delete();
      replying = 1'b0;
      beat = 0;
      beats_owed = 0;
      req_ready <= 1'b0;
      fill_valid <= 1'b0;
      fill_data <= '0;
    end else begin
      fs_cycle = fs_cycle + 1;

      if (req_valid && req_ready) begin
        request_t entry;
        check_request(req_data);
        entry.word = req_data;
        entry.due = fs_cycle + longint'(latency);
        queue.push_back(entry);
        requests_taken = requests_taken + 1;
      end
      req_ready <= !chance(request_stall);

      if (fill_valid && fill_ready) begin
        int picture;
        int plane;
        int row;
        int column;
        picture = int'(active.word[31:30]);
        plane = int'(active.word[29:28]);
        beats_sent = beats_sent + 1;

        // Arrival time of the last current-picture beat of each macroblock
        if (picture == 0) begin
          row = int'(active.word[17:8]) + beat / (int'(active.word[7:6]) + 1);
          column = int'(active.word[27:18]) + 8 * (beat % (int'(active.word[7:6]) + 1));
          last_current_beat[(row / 16) * 8 + column / (plane == 0 ? 16 : 8)] = core_cycle;
        end

        if (reset_kind != 0 && !reset_trigger && picture != 0 && words_checked >= reset_after_words
            && beat + 1 == reset_beat && beat_count >= 2 * reset_beat) begin
          reset_trigger = 1'b1;
          $display("[%0t] frame store: beat %0d of %0d for request %08h taken, reset follows",
                   $realtime, beat + 1, beat_count, active.word);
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

      beats_owed = owed();
    end
  end

endmodule
