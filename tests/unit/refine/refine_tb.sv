// Unit testbench of refine against the cases in tests/cases/refine.
module refine_tb;

  // FILE LAYOUT, AS WRITTEN BY make_cases.py
  localparam int PARAMS = 0;
  localparam int EXPECT = 16;
  localparam int WIN0 = 32;
  localparam int WIN1 = 512;
  localparam int CUR = 992;
  localparam int PRED = 1120;
  localparam int CHROMA = 1248;
  localparam int TOTAL = 2068;
  localparam int REGION_WORDS = 5;
  localparam int REGION_ROWS = 41;
  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // DUT
  logic            start = 1'b0;
  logic            done;
  logic            busy;
  logic [5:0]      mb_x = '0;
  logic [5:0]      mb_y = '0;
  logic [5:0]      width_mb = '0;
  logic [5:0]      height_mb = '0;
  logic [1:0]      num_refs = '0;
  logic [1:0]      cur_slot = '0;
  logic            pred_slot = 1'b0;
  logic [1:0][6:0] coarse_vx = '0;
  logic [1:0][4:0] coarse_vy = '0;
  logic [1:0]      mb_type;
  logic [7:0]      vector_f_x;
  logic [7:0]      vector_f_y;
  logic [7:0]      vector_b_x;
  logic [7:0]      vector_b_y;
  logic            win0_request;
  logic [8:0]      win0_address;
  logic            win0_grant = 1'b1;
  logic [63:0]     win0_read_data;
  logic            win1_request;
  logic [8:0]      win1_address;
  logic            win1_grant = 1'b1;
  logic [63:0]     win1_read_data;
  logic            cur_b_enable;
  logic [8:0]      cur_b_address;
  logic [31:0]     cur_b_read_data;
  logic            pred_a_enable;
  logic            pred_a_write;
  logic [7:0]      pred_a_address;
  logic [31:0]     pred_a_write_data;
  logic [31:0]     pred_a_read_data;
  logic            chroma_req_valid;
  logic            chroma_req_ready = 1'b0;
  logic [31:0]     chroma_req_data;
  logic            chroma_valid = 1'b0;
  logic            chroma_ready;
  logic [63:0]     chroma_data = '0;

  refine u_refine (.*);

  // TEST SETTINGS
  int refuse_percent;
  int stall_percent;
  int latency_minimum;
  int latency_range;
  int errors;
  int case_errors;

  // MEMORY MODELS
  logic [63:0] case_data [TOTAL];
  logic [63:0] win0_memory [512];
  logic [63:0] win1_memory [512];
  logic [31:0] cur_memory [512];
  logic [31:0] pred_memory [256];

  always @(posedge clk) begin
    if (win0_request && win0_grant) begin
      win0_read_data <= win0_memory[win0_address];
    end else begin
      win0_read_data <= {$urandom, $urandom};
    end
    if (win1_request && win1_grant) begin
      win1_read_data <= win1_memory[win1_address];
    end else begin
      win1_read_data <= {$urandom, $urandom};
    end
    win0_grant <= ($urandom_range(99) >= refuse_percent);
    win1_grant <= ($urandom_range(99) >= refuse_percent);
  end

  always @(posedge clk) begin
    if (cur_b_enable) begin
      cur_b_read_data <= cur_memory[cur_b_address];
      if ((cur_b_address[8:7] != cur_slot) || cur_b_address[6]) begin
        $display("ERROR CUR read outside the luma of slot %0d: address %0d", cur_slot, cur_b_address);
        case_errors++;
      end
    end else begin
      cur_b_read_data <= $urandom;
    end
  end

  always @(posedge clk) begin
    pred_a_read_data <= $urandom;
    if (pred_a_enable) begin
      if (pred_a_address[7] != pred_slot) begin
        $display("ERROR PRED access outside slot %0d: address %0d", pred_slot, pred_a_address);
        case_errors++;
      end
      if (pred_a_write) begin
        pred_memory[pred_a_address] <= pred_a_write_data;
      end else begin
        pred_a_read_data <= pred_memory[pred_a_address];
      end
    end
  end

  // CHROMA FRAME STORE
  logic [31:0] expected_requests [4];
  int          expected_request_count;
  int          request_count;
  logic [31:0] pending_request [$];
  longint      pending_time [$];
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    chroma_req_ready <= ($urandom_range(99) >= stall_percent);
    if (chroma_req_valid && chroma_req_ready) begin
      if (request_count >= expected_request_count) begin
        $display("ERROR unexpected chroma request %08h", chroma_req_data);
        case_errors++;
      end else if (chroma_req_data != expected_requests[request_count]) begin
        $display("ERROR chroma request %0d is %08h, expected %08h", request_count, chroma_req_data,
                 expected_requests[request_count]);
        case_errors++;
      end
      request_count <= request_count + 1;
      pending_request.push_back(chroma_req_data);
      pending_time.push_back(cycle + longint'(latency_minimum) + longint'($urandom_range(latency_range)));
    end
  end

  logic        serving = 1'b0;
  logic [31:0] serving_request;
  int          serving_row;
  int          serving_word;

  function automatic logic [63:0] region_word(logic [31:0] request, int row, int word);
    int origin_x;
    int origin_y;
    int plane;
    int x;
    int y;
    origin_x = int'($signed(case_data[PARAMS + 11][15:0]));
    origin_y = int'($signed(case_data[PARAMS + 12][15:0]));
    plane = 2 * (int'(request[31:30]) - 1) + int'(request[29:28]) - 1;
    x = int'(request[27:18]) + 8 * word - origin_x;
    y = int'(request[17:8]) + row - origin_y;
    if ((plane < 0) || (plane > 3) || (x < 0) || (x >= 8 * REGION_WORDS) || (y < 0) || (y >= REGION_ROWS)) begin
      $display("ERROR chroma request %08h reads outside the case region", request);
      case_errors++;
      return '0;
    end
    return case_data[CHROMA + plane * REGION_WORDS * REGION_ROWS + y * REGION_WORDS + x / 8];
  endfunction

  // One beat a cycle at most, with random gaps in the stress setting
  always @(posedge clk) begin
    logic        more;
    logic [31:0] next_request;
    int          next_row;
    int          next_word;

    more = serving;
    next_request = serving_request;
    next_row = serving_row;
    next_word = serving_word;
    if (chroma_valid && chroma_ready) begin
      if (next_word == int'(next_request[7:6])) begin
        next_word = 0;
        if (next_row == int'(next_request[5:0])) begin
          more = 1'b0;
        end else begin
          next_row = next_row + 1;
        end
      end else begin
        next_word = next_word + 1;
      end
    end
    if (!more && (pending_request.size() > 0) && (pending_time[0] <= cycle)) begin
      more = 1'b1;
      next_request = pending_request.pop_front();
      void'(pending_time.pop_front());
      next_row = 0;
      next_word = 0;
    end

    if (chroma_valid && !chroma_ready) begin
      chroma_valid <= 1'b1;
    end else if (more && ($urandom_range(99) >= stall_percent)) begin
      chroma_valid <= 1'b1;
      chroma_data <= region_word(next_request, next_row, next_word);
    end else begin
      chroma_valid <= 1'b0;
    end
    serving <= more;
    serving_request <= next_request;
    serving_row <= next_row;
    serving_word <= next_word;
  end

  // CASE RUN
  string case_folder = "tests/cases/refine";

  function automatic string case_name(int number);
    return $sformatf("%s/case_%02d.hex", case_folder, number);
  endfunction

  task automatic load_case(int number);
    $readmemh(case_name(number), case_data);
    for (int a = 0; a < 512; a++) begin
      win0_memory[a] = (a < 480) ? case_data[WIN0 + a] : {$urandom, $urandom};
      win1_memory[a] = (a < 480) ? case_data[WIN1 + a] : {$urandom, $urandom};
      cur_memory[a] = $urandom;
    end
    for (int a = 0; a < 256; a++) begin
      pred_memory[a] = $urandom;
    end
  endtask

  task automatic run_case(int number, bit corrupt, output int cycles);
    int   forward_x;
    int   forward_y;
    logic [31:0] expected_word;
    longint started;

    width_mb = case_data[PARAMS + 0][5:0];
    height_mb = case_data[PARAMS + 1][5:0];
    mb_x = case_data[PARAMS + 2][5:0];
    mb_y = case_data[PARAMS + 3][5:0];
    num_refs = case_data[PARAMS + 4][1:0];
    cur_slot = case_data[PARAMS + 5][1:0];
    pred_slot = case_data[PARAMS + 6][0];
    coarse_vx[0] = case_data[PARAMS + 7][6:0];
    coarse_vy[0] = case_data[PARAMS + 8][4:0];
    coarse_vx[1] = case_data[PARAMS + 9][6:0];
    coarse_vy[1] = case_data[PARAMS + 10][4:0];
    for (int a = 0; a < 128; a++) begin
      cur_memory[128 * cur_slot + a] = case_data[CUR + a][31:0];
    end
    expected_request_count = int'(case_data[EXPECT + 5]);
    for (int i = 0; i < 4; i++) begin
      expected_requests[i] = case_data[EXPECT + 6 + i][31:0];
    end
    request_count = 0;
    case_errors = 0;

    @(posedge clk);
    start <= 1'b1;
    started = cycle;
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    while (!done) begin
      @(posedge clk);
      cycles++;
      if (!busy && !done) begin
        $display("ERROR busy low before done");
        case_errors++;
        break;
      end
      if (cycles > TIMEOUT) begin
        $display("ERROR case %0d timed out", number);
        case_errors++;
        break;
      end
    end
    @(posedge clk);
    if (busy || done) begin
      $display("ERROR busy or done high after the done pulse");
      case_errors++;
    end
    repeat (4) @(posedge clk);

    if (mb_type != case_data[EXPECT + 0][1:0]) begin
      $display("ERROR mb_type %0d, expected %0d", mb_type, case_data[EXPECT + 0][1:0]);
      case_errors++;
    end
    if ({vector_f_x, vector_f_y, vector_b_x, vector_b_y} != {case_data[EXPECT + 1][7:0], case_data[EXPECT + 2][7:0],
                                                           case_data[EXPECT + 3][7:0], case_data[EXPECT + 4][7:0]}) begin
      forward_x = int'($signed(case_data[EXPECT + 1][7:0]));
      forward_y = int'($signed(case_data[EXPECT + 2][7:0]));
      $display("ERROR vectors f (%0d, %0d) b (%0d, %0d), expected f (%0d, %0d) b (%0d, %0d)",
               $signed(vector_f_x), $signed(vector_f_y), $signed(vector_b_x), $signed(vector_b_y),
               forward_x, forward_y,
               $signed(case_data[EXPECT + 3][7:0]), $signed(case_data[EXPECT + 4][7:0]));
      case_errors++;
    end
    if (request_count != expected_request_count) begin
      $display("ERROR %0d chroma requests, expected %0d", request_count, expected_request_count);
      case_errors++;
    end
    for (int a = 0; a < 128; a++) begin
      expected_word = case_data[PRED + a][31:0];
      if (corrupt && (a == 70)) begin
        expected_word = expected_word ^ 32'h0000_0100;
      end
      if (pred_memory[128 * pred_slot + a] != expected_word) begin
        if (case_errors < 12) begin
          $display("ERROR PRED word %0d is %08h, expected %08h", a, pred_memory[128 * pred_slot + a], expected_word);
        end
        case_errors++;
      end
    end
    if (pending_request.size() != 0 || serving) begin
      $display("ERROR chroma beats left over");
      case_errors++;
    end
  endtask

  // MAIN
  initial begin
    int case_count;
    int passed;
    int failed;
    int cycles;
    int worst_p;
    int worst_b;
    int file;
    bit corrupt;
    string setting;

    corrupt = $test$plusargs("corrupt");
    void'($value$plusargs("cases=%s", case_folder));
    case_count = 0;
    forever begin
      file = $fopen(case_name(case_count), "r");
      if (file == 0) begin
        break;
      end
      $fclose(file);
      case_count++;
    end
    if (case_count == 0) begin
      $display("ERROR no cases in %s", case_folder);
      $display("0 passed, 1 failed");
      $finish;
    end

    passed = 0;
    failed = 0;
    worst_p = 0;
    worst_b = 0;
    refuse_percent = 0;
    stall_percent = 0;
    latency_minimum = 0;
    latency_range = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        // Frame store answering 200 fs_clk cycles (219 core cycles) after each request, no refusals
        setting = "budget";
        refuse_percent = 0;
        stall_percent = 0;
        latency_minimum = 219;
        latency_range = 0;
        void'($value$plusargs("latency=%d", latency_minimum));
      end else begin
        setting = "stress";
        refuse_percent = 30;
        stall_percent = 30;
        latency_minimum = 0;
        latency_range = 80;
      end
      for (int n = 0; n < case_count; n++) begin
        load_case(n);
        run_case(n, corrupt && (n == 0), cycles);
        if (case_errors == 0) begin
          passed++;
        end else begin
          failed++;
          $display("case %0d %s: FAIL with %0d errors", n, setting, case_errors);
        end
        if (pass == 0) begin
          $display("case %0d %s: refs %0d mode %0d cycles %0d", n, setting, num_refs, mb_type, cycles);
          if (num_refs == 2'd1 && cycles > worst_p) worst_p = cycles;
          if (num_refs == 2'd2 && cycles > worst_b) worst_b = cycles;
        end
      end
    end
    $display("FIGURE refine_cycles_p %0d", worst_p);
    $display("FIGURE refine_cycles_b %0d", worst_b);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
