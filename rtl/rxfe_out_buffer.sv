// Output buffer and MAC stream

module rxfe_out_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        frame_start,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_end,
  input  logic [31:0] status,

  output logic [7:0]  mac_data,
  output logic        mac_valid,
  output logic        mac_last,
  input  logic        mac_ready,

  output logic [7:0]  drop_count,
  output logic [15:0] ok_count,

  output logic        ob_en_0,
  output logic        ob_en_1,
  output logic        ob_we,
  output logic [7:0]  ob_addr,
  output logic [31:0] ob_wdata,
  input  logic [31:0] ob_rdata_0,
  input  logic [31:0] ob_rdata_1
);

  localparam logic [9:0] WORDS = 10'd512;
  localparam logic [3:0] CODE_OK = 4'd0;
  localparam logic [3:0] CODE_BUFFER_OVERFLOW = 4'd5;
  // RESET record with gain 127
  localparam logic [31:0] RESET_RECORD = {5'd0, 7'd127, 12'd0, 4'd0, 4'd6};
  localparam logic [2:0] PREFETCH_DEPTH = 3'd4;

  // Occupancy
  // held_q counts words admitted and not yet taken by the MAC, including
  // status words still to be written, so free space is known at admission.

  logic [9:0] held_q;
  logic [9:0] free_words;
  logic       room_for_byte;
  logic       room_for_record;
  logic       mac_take;

  assign free_words = WORDS - held_q;
  assign room_for_byte = (free_words >= 10'd5);
  assign room_for_record = (free_words >= 10'd4);
  assign mac_take = mac_valid && mac_ready;

  // Open every gate during reset
  // A reset that is low from time zero has no falling edge, and a simulator
  // then resets only the flops whose clock runs.
  logic in_reset;

  assign in_reset = ~rst_n;

  // Frame admission

  logic        frame_open_q;
  logic        frame_ignore_q;
  logic [11:0] frame_bytes_q;
  logic [2:0]  frame_format_q;
  logic [6:0]  frame_gain_q;
  logic        first_byte;
  logic        next_byte;
  logic        write_byte;
  logic        overflow;
  logic        record_only;
  logic        close_frame;
  logic        status_admit;
  logic        admit_record;
  logic [31:0] status_record;
  logic [31:0] overflow_record;

  assign first_byte = byte_valid && frame_start;
  assign next_byte = byte_valid && !frame_start && frame_open_q;
  assign write_byte = (first_byte || next_byte) && room_for_byte;
  assign overflow = next_byte && !room_for_byte;
  assign record_only = frame_end && frame_start;
  assign close_frame = frame_end && !frame_start && frame_open_q;
  assign status_admit = (record_only && room_for_record) || close_frame;
  assign admit_record = status_admit || overflow;

  // the buffer writes its own byte count into every record
  logic [11:0] unused_status_bytes;

  assign unused_status_bytes = status[19:8];
  assign status_record = {status[31:20], record_only ? 12'd0 : frame_bytes_q, status[7:0]};
  assign overflow_record = {5'd0, frame_gain_q, frame_bytes_q, 1'b0, frame_format_q, CODE_BUFFER_OVERFLOW};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      frame_ignore_q <= 1'b0;
      drop_count <= 8'd0;
    end else begin
      if (first_byte) begin
        frame_open_q <= room_for_byte;
        frame_ignore_q <= !room_for_byte;
      end
      if (overflow) begin
        frame_open_q <= 1'b0;
        frame_ignore_q <= 1'b1;
      end
      if (close_frame) begin
        frame_open_q <= 1'b0;
      end
      if (frame_end && frame_ignore_q) begin
        frame_ignore_q <= 1'b0;
      end
      if ((first_byte && !room_for_byte) || (record_only && !room_for_record)) begin
        drop_count <= drop_count + 8'd1;
      end
    end
  end

  // Clock the frame registers on bytes

  logic byte_clock_on;
  logic byte_clk;

  assign byte_clock_on = byte_valid | in_reset;

  rxfe_clock_gate #(.DRIVE(1)) u_byte_gate (
    .clk         (clk),
    .enable      (byte_clock_on),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bytes_q <= 12'd0;
    end else if (first_byte) begin
      frame_bytes_q <= 12'd1;
    end else if (write_byte) begin
      frame_bytes_q <= frame_bytes_q + 12'd1;
    end
  end

  always_ff @(posedge byte_clk) begin
    if (first_byte) begin
      frame_format_q <= status[6:4];
      frame_gain_q <= status[26:20];
    end
  end

  // Status record words
  // A record takes four write cycles. A byte write delays it by one cycle.
  // The next record or first byte comes later than that, because a frame
  // never ends in the cycle of its own last byte and frames are a header
  // apart at least.

  logic [31:0] record_q;
  logic        record_overflow_q;
  logic [31:0] record_word;
  logic [2:0]  record_left_q;
  logic [1:0]  record_byte;
  logic        write_record;
  logic        record_clock_on;
  logic        record_clk;

  assign record_byte = 2'(3'd4 - record_left_q);
  assign write_record = (record_left_q != 3'd0) && !write_byte;

  // Record registers load only at a frame end. An overflow record is built
  // from the frame registers instead, which hold until its last word is
  // written because no byte is admitted once the frame is closed.
  assign record_clock_on = frame_end | in_reset;

  rxfe_clock_gate #(.DRIVE(1)) u_record_gate (
    .clk         (clk),
    .enable      (record_clock_on),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // After reset the buffer first sends a RESET record
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_q <= RESET_RECORD;
      ok_count <= 16'd0;
    end else if (status_admit) begin
      record_q <= status_record;
      if (!overflow && (status[3:0] == CODE_OK)) begin
        ok_count <= ok_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_overflow_q <= 1'b0;
      record_left_q <= 3'd4;
    end else begin
      if (overflow) begin
        record_overflow_q <= 1'b1;
      end else if (status_admit) begin
        record_overflow_q <= 1'b0;
      end
      if (admit_record) begin
        record_left_q <= 3'd4;
      end else if (write_record) begin
        record_left_q <= record_left_q - 3'd1;
      end
    end
  end

  assign record_word = record_overflow_q ? overflow_record : record_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 10'd4;
    end else begin
      held_q <= held_q + {9'd0, write_byte} + (admit_record ? 10'd4 : 10'd0) - {9'd0, mac_take};
    end
  end

  // SRAM port, writes first
  // stored_q counts words in the SRAM that have not been read yet.

  logic [8:0] write_pointer_q;
  logic [8:0] read_pointer_q;
  logic [9:0] stored_q;
  logic [2:0] prefetch_count_q;
  logic       prefetch_pop;
  logic [1:0] in_flight;
  logic       read_stage1_q;
  logic       read_stage2_q;
  logic       read_stage3_q;
  logic       read_bank1_q;
  logic       read_bank2_q;
  logic       read_bank3_q;
  logic       write_word;
  logic       read_word;
  logic [2:0] claimed;

  assign write_word = write_byte || write_record;
  assign in_flight = 2'({1'b0, read_stage1_q} + {1'b0, read_stage2_q} + {1'b0, read_stage3_q});
  assign claimed = prefetch_count_q - {2'd0, prefetch_pop} + {1'b0, in_flight};
  assign read_word = !write_word && (stored_q != 10'd0) && (claimed < PREFETCH_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_en_0 <= 1'b0;
      ob_en_1 <= 1'b0;
      ob_we <= 1'b0;
      write_pointer_q <= 9'd0;
      read_pointer_q <= 9'd0;
      stored_q <= 10'd0;
    end else begin
      ob_en_0 <= write_word ? !write_pointer_q[8] : read_word && !read_pointer_q[8];
      ob_en_1 <= write_word ? write_pointer_q[8] : read_word && read_pointer_q[8];
      ob_we <= write_word;
      if (write_word) begin
        write_pointer_q <= write_pointer_q + 9'd1;
      end
      if (read_word) begin
        read_pointer_q <= read_pointer_q + 9'd1;
      end
      stored_q <= stored_q + {9'd0, write_word} - {9'd0, read_word};
    end
  end

  always_ff @(posedge clk) begin
    if (write_byte) begin
      ob_addr <= write_pointer_q[7:0];
      ob_wdata <= {22'd0, 2'b00, byte_data};
    end else if (write_record) begin
      ob_addr <= write_pointer_q[7:0];
      ob_wdata <= {22'd0, 1'b1, record_left_q == 3'd1, record_word[8*record_byte +: 8]};
    end else begin
      ob_addr <= read_pointer_q[7:0];
    end
  end

  // Track reads and register the data

  logic [8:0]  read_data_0_q;
  logic [8:0]  read_data_1_q;
  logic [22:0] unused_read_0;
  logic [22:0] unused_read_1;
  logic        read_clock_on_q;
  logic        read_clk;

  // bit 9 marks status words and is kept for inspection only
  assign unused_read_0 = ob_rdata_0[31:9];
  assign unused_read_1 = ob_rdata_1[31:9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1_q <= 1'b0;
      read_stage2_q <= 1'b0;
      read_stage3_q <= 1'b0;
      read_clock_on_q <= 1'b0;
    end else begin
      read_stage1_q <= read_word;
      read_stage2_q <= read_stage1_q;
      read_stage3_q <= read_stage2_q;
      read_clock_on_q <= read_word || read_stage1_q || read_stage2_q;
    end
  end

  // Clock the read stages and the queue while a read is in flight
  // The bank of the issuing cycle stays on clk, because read_word is known
  // only in that cycle.
  rxfe_clock_gate #(.DRIVE(1)) u_read_gate (
    .clk         (clk),
    .enable      (read_clock_on_q | in_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk) begin
    read_bank1_q <= read_pointer_q[8];
  end

  always_ff @(posedge read_clk) begin
    read_bank2_q <= read_bank1_q;
    read_bank3_q <= read_bank2_q;
    read_data_0_q <= ob_rdata_0[8:0];
    read_data_1_q <= ob_rdata_1[8:0];
  end

  // Prefetch queue

  logic [8:0] prefetch_q [4];
  logic [1:0] prefetch_head_q;
  logic [1:0] prefetch_tail_q;
  logic [2:0] prefetch_count_next;
  logic [8:0] arriving;
  logic       offer_clock_on_q;
  logic       offer_clk;

  assign arriving = read_bank3_q ? read_data_1_q : read_data_0_q;
  assign prefetch_pop = (prefetch_count_q != 3'd0) && (!mac_valid || mac_ready);
  assign prefetch_count_next = prefetch_count_q + {2'd0, read_stage3_q} - {2'd0, prefetch_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_count_q <= 3'd0;
      offer_clock_on_q <= 1'b0;
    end else begin
      prefetch_count_q <= prefetch_count_next;
      offer_clock_on_q <= (prefetch_count_next != 3'd0);
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_tail_q <= 2'd0;
    end else if (read_stage3_q) begin
      prefetch_tail_q <= prefetch_tail_q + 2'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_stage3_q) begin
      prefetch_q[prefetch_tail_q] <= arriving;
    end
  end

  // MAC stream
  // An offered byte stays until the MAC takes it. Only a reset withdraws it.
  // The offer registers run while the queue holds a byte, so that mac_ready
  // never reaches a clock gate.

  rxfe_clock_gate #(.DRIVE(1)) u_offer_gate (
    .clk         (clk),
    .enable      (offer_clock_on_q | in_reset),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_head_q <= 2'd0;
      mac_data <= 8'd0;
      mac_last <= 1'b0;
    end else if (prefetch_pop) begin
      prefetch_head_q <= prefetch_head_q + 2'd1;
      mac_data <= prefetch_q[prefetch_head_q][7:0];
      mac_last <= prefetch_q[prefetch_head_q][8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
    end else if (prefetch_pop) begin
      mac_valid <= 1'b1;
    end else if (mac_ready) begin
      mac_valid <= 1'b0;
    end
  end

  // Check that each gate closes when its group is idle
`ifndef SYNTHESIS
  byte_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !byte_valid -> !byte_clock_on);
  record_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !frame_end -> !record_clock_on);
  read_clock_off_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    (!$past(read_word) && !$past(read_stage1_q) && !$past(read_stage2_q)) -> !read_clock_on_q);
  offer_clock_off_when_empty: assert property (@(posedge clk) disable iff (!rst_n)
    (prefetch_count_q == 3'd0) -> !offer_clock_on_q);
`endif

endmodule
