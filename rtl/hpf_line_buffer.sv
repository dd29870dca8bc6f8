// Line buffer and slot sequencer

module hpf_line_buffer
  import hpf_pkg::*;
(
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                stall,
  input  logic                scan_en,
  input  logic                scan_mode,

  // sensor hold
  input  logic                sen_hold_valid,
  input  logic [HIST_W-1:0]   sen_hold_hist,
  input  record_t             sen_hold_rec,
  input  logic                sen_hold_row_last,
  output logic                sen_hold_release,

  // previous-frame hold
  input  logic                prv_hold_valid,
  output logic                prv_hold_release,

  // center frame descriptor
  input  logic                frame_valid,
  input  logic [WIDTH_W-1:0]  frame_width,
  input  logic [HEIGHT_W-1:0] frame_height,
  input  logic                frame_decided,
  input  logic                frame_temporal,
  output logic                frame_pop,

  // capture stream
  output logic                source_valid,
  output logic                source_first,
  output logic                source_prv,
  output logic                source_in_frame,
  output logic [HIST_W-1:0]   source_hist,
  output record_t             source_rec,
  output logic                center_frame_first,
  output logic                center_row_last,
  output logic                center_frame_last,
  output logic                weight_load,
  output logic                source_phase
);

  localparam int BANKS = BEATS + 1;
  localparam logic [3:0] LAST_PHASE = 4'd9;

  // row slot arithmetic modulo 3
  function automatic logic [1:0] slot_after(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] slot_before(input logic [1:0] slot);
    return (slot == 2'd0) ? 2'd2 : slot - 2'd1;
  endfunction

  // Form slot * 160 + column with a 4-bit add, because 160 = 5 * 32 and the column stays below 160.
  function automatic logic [ADDR_W-1:0] line_address(input logic [1:0] slot, input logic [WIDTH_W-1:0] column);
    logic [3:0] upper;
    upper = {slot, 2'b00} + {2'b00, slot} + {1'b0, column[7:5]};
    return {upper, column[4:0]};
  endfunction

  // sequencer state
  logic                busy;
  logic [3:0]          phase;
  logic [WIDTH_W-1:0]  write_col;
  logic [1:0]          write_slot;
  logic [WIDTH_W-1:0]  center_col;
  logic [HEIGHT_W-1:0] center_row;
  logic [1:0]          center_slot;
  logic [1:0]          row_lead;

  // center of the running slot
  logic [WIDTH_W-1:0]  slot_col;
  logic [1:0]          slot_row;
  logic                slot_left;
  logic                slot_right;
  logic                slot_up;
  logic                slot_down;
  logic                slot_temporal;

  // read stage
  logic [ADDR_W-1:0]   address;
  logic                access;
  logic                write_access;
  logic                read_valid;
  logic                read_first;
  logic                read_prv;
  logic                read_in_frame;
  logic                read_sram;

  // data stage
  logic                data_valid;
  logic                data_first;
  logic                data_prv;
  logic                data_in_frame;
  logic                data_sram;

  // decision
  logic                decide;
  logic                hold_available;
  logic                write_allowed;
  logic                write_go;
  logic                center_left;
  logic                center_right;
  logic                center_up;
  logic                center_down;
  logic [1:0]          need_lead;
  logic [WIDTH_W-1:0]  need_col;
  logic                written_now;
  logic                write_completes;
  logic                frame_ready;
  logic                center_go;
  logic                lead_up;
  logic                lead_down;
  logic                overwrite_needed;

  // neighbor read
  logic                neighbor_left;
  logic                neighbor_right;
  logic                neighbor_up;
  logic                neighbor_down;
  logic                neighbor_in_frame;
  logic [WIDTH_W-1:0]  neighbor_col;
  logic [1:0]          neighbor_row;

  // next read stage
  logic [ADDR_W-1:0]   next_address;
  logic                next_access;
  logic                next_write;
  logic                next_valid;
  logic                next_first;
  logic                next_prv;
  logic                next_in_frame;

  // source steps
  logic                advance;

  // clocks and SRAM ports
  logic                control_clk;
  logic                capture_enable;
  logic [BANKS-1:0]    capture_clk;
  logic                sram_enable;
  logic [63:0]         write_data [BANKS];
  logic [63:0]         read_data [BANKS];

  // Step the sequencer once per source. With two cycles a source, the registers of this unit and of
  // the shift gather load only in the second cycle, and each source stays at the lanes for two cycles.
  // The phase resets to the second cycle to keep the gated clocks running during reset, because a
  // two-state simulator applies an asynchronous reset only at a clock edge when the reset shows no
  // falling edge of its own.
  if (SOURCE_CYCLES == 2) begin : g_source_phase
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        source_phase <= 1'b1;
      end else if (!stall) begin
        source_phase <= !source_phase;
      end
    end

    assign advance = source_phase && !stall;
  end else begin : g_source_single
    assign source_phase = 1'b0;
    assign advance = !stall;
  end

  // Decide a slot when idle or in the last phase
  assign decide = !busy || phase == LAST_PHASE;

  // Hide the hold that is being written this cycle
  assign hold_available = sen_hold_valid && !write_access;

  // Allow a write once the center one column right and two rows up has started
  assign write_allowed = row_lead < 2'd2 || (row_lead == 2'd2 && {1'b0, center_col} > {1'b0, write_col} + 9'd1);
  assign write_go = decide && hold_available && write_allowed;

  // Position of the next center
  assign center_left = center_col != '0;
  assign center_up = center_row != '0;

  // Check the last neighbor it needs, counting a write in this slot
  assign need_lead = {1'b0, center_down};
  assign need_col = center_col + {7'd0, center_right};
  assign written_now = row_lead > need_lead || (row_lead == need_lead && write_col > need_col);
  assign write_completes = write_go && row_lead == need_lead && write_col == need_col;
  assign frame_ready = frame_valid && frame_decided && (!frame_temporal || prv_hold_valid);
  assign center_go = decide && frame_ready && (written_now || write_completes);

  // Row lead changes
  assign lead_up = write_go && sen_hold_row_last;
  assign lead_down = center_go && !center_right;

  // Select the neighbor read in the next cycle
  always_comb begin
    neighbor_left = 1'b0;
    neighbor_right = 1'b0;
    neighbor_up = 1'b0;
    neighbor_down = 1'b0;
    case (phase)
      4'd1: begin
        neighbor_left = 1'b1;
        neighbor_up = 1'b1;
      end
      4'd2: begin
        neighbor_up = 1'b1;
      end
      4'd3: begin
        neighbor_right = 1'b1;
        neighbor_up = 1'b1;
      end
      4'd4: begin
        neighbor_left = 1'b1;
      end
      4'd5: begin
        neighbor_right = 1'b1;
      end
      4'd6: begin
        neighbor_left = 1'b1;
        neighbor_down = 1'b1;
      end
      4'd7: begin
        neighbor_down = 1'b1;
      end
      4'd8: begin
        neighbor_right = 1'b1;
        neighbor_down = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign neighbor_in_frame = (!neighbor_left || slot_left) && (!neighbor_right || slot_right) && (!neighbor_up || slot_up) && (!neighbor_down || slot_down);

  always_comb begin
    neighbor_col = slot_col;
    if (neighbor_left) begin
      neighbor_col = slot_col - 8'd1;
    end
    if (neighbor_right) begin
      neighbor_col = slot_col + 8'd1;
    end
  end

  always_comb begin
    neighbor_row = slot_row;
    if (neighbor_up) begin
      neighbor_row = slot_before(slot_row);
    end
    if (neighbor_down) begin
      neighbor_row = slot_after(slot_row);
    end
  end

  // Issue a write, a neighbor read or the previous-frame position
  always_comb begin
    next_address = address;
    next_access = 1'b0;
    next_write = 1'b0;
    next_valid = 1'b0;
    next_first = 1'b0;
    next_prv = 1'b0;
    next_in_frame = 1'b0;
    if (!decide) begin
      next_address = line_address(neighbor_row, neighbor_col);
      next_access = neighbor_in_frame;
      next_valid = 1'b1;
      next_first = phase == 4'd0;
      next_in_frame = neighbor_in_frame;
    end else begin
      if (busy) begin
        next_valid = 1'b1;
        next_prv = 1'b1;
        next_in_frame = slot_temporal;
      end
      if (write_go) begin
        next_address = line_address(write_slot, write_col);
        next_access = 1'b1;
        next_write = 1'b1;
      end
    end
  end

  // Gate the control registers with the source step
  hpf_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Advance the sequencer
  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      phase <= '0;
    end else if (decide) begin
      busy <= center_go;
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  // Track the write position
  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_col <= '0;
      write_slot <= '0;
    end else if (write_go) begin
      if (sen_hold_row_last) begin
        write_col <= '0;
        write_slot <= slot_after(write_slot);
      end else begin
        write_col <= write_col + 8'd1;
      end
    end
  end

  // Track the next center
  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      center_col <= '0;
      center_row <= '0;
      center_slot <= '0;
    end else if (center_go) begin
      if (center_right) begin
        center_col <= center_col + 8'd1;
      end else begin
        center_col <= '0;
        center_slot <= slot_after(center_slot);
        center_row <= center_down ? center_row + 12'd1 : '0;
      end
    end
  end

  // Flag the last column and row one center ahead. A new row or frame starts with both flags set, because W and H are at least 3.
  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      center_right <= 1'b1;
      center_down <= 1'b1;
    end else if (center_go) begin
      if (center_right) begin
        center_right <= center_col + 8'd2 != frame_width;
      end else begin
        center_right <= 1'b1;
        center_down <= !center_down || center_row + 12'd2 != frame_height;
      end
    end
  end

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_lead <= '0;
    end else if (lead_up && !lead_down) begin
      row_lead <= row_lead + 2'd1;
    end else if (lead_down && !lead_up) begin
      row_lead <= row_lead - 2'd1;
    end
  end

  // Hold the started center for its reads
  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_col <= '0;
      slot_row <= '0;
      slot_left <= 1'b0;
      slot_right <= 1'b0;
      slot_up <= 1'b0;
      slot_down <= 1'b0;
      slot_temporal <= 1'b0;
    end else if (center_go) begin
      slot_col <= center_col;
      slot_row <= center_slot;
      slot_left <= center_left;
      slot_right <= center_right;
      slot_up <= center_up;
      slot_down <= center_down;
      slot_temporal <= frame_temporal;
    end
  end

  // Register the SRAM inputs
  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address <= '0;
      access <= 1'b0;
      write_access <= 1'b0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_prv <= 1'b0;
      read_in_frame <= 1'b0;
      read_sram <= 1'b0;
    end else begin
      address <= next_address;
      access <= next_access;
      write_access <= next_write;
      read_valid <= next_valid;
      read_first <= next_first;
      read_prv <= next_prv;
      read_in_frame <= next_in_frame;
      read_sram <= next_access && !next_write;
    end
  end

  // Follow the SRAM access
  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      data_valid <= 1'b0;
      data_first <= 1'b0;
      data_prv <= 1'b0;
      data_in_frame <= 1'b0;
      data_sram <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_first <= read_first;
      data_prv <= read_prv;
      data_in_frame <= read_in_frame;
      data_sram <= read_sram;
    end
  end

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      source_valid <= 1'b0;
      source_first <= 1'b0;
      source_prv <= 1'b0;
      source_in_frame <= 1'b0;
    end else begin
      source_valid <= data_valid;
      source_first <= data_first;
      source_prv <= data_prv;
      source_in_frame <= data_in_frame;
    end
  end

  // Drop the frame when its last center starts
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_pop <= 1'b0;
    end else begin
      frame_pop <= center_go && !center_right && !center_down && advance;
    end
  end

  // Release the sensor hold as the SRAMs take the write
  assign sen_hold_release = write_access && advance;

  // Copy the previous-frame hold and load the weights in phase 2
  assign prv_hold_release = busy && phase == 4'd2 && slot_temporal && advance;
  assign weight_load = busy && phase == 4'd2 && !slot_left && !slot_up && advance;

  // Describe the center while its s0 is captured
  assign center_frame_first = !slot_left && !slot_up;
  assign center_row_last = !slot_right;
  assign center_frame_last = !slot_right && !slot_down;

  // SRAM banks
  assign sram_enable = access && advance && !scan_mode;

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_write_data
    assign write_data[beat] = sen_hold_hist[64*beat +: 64];
  end
  assign write_data[BEATS] = {{(64 - RECORD_W){1'b0}}, sen_hold_rec};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    hpf_sram u_sram (
      .clk   (clk),
      .enable(sram_enable),
      .write (write_access),
      .addr  (address),
      .wdata (write_data[bank]),
      .rdata (read_data[bank])
    );

    hpf_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clk   (capture_clk[bank])
    );
  end

  // Capture the SRAM outputs at the pins
  assign capture_enable = data_sram && advance;

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_capture
    logic [63:0] capture_data;

    always_ff @(posedge capture_clk[beat]) begin
      capture_data <= read_data[beat];
    end

    assign source_hist[64*beat +: 64] = capture_data;
  end

  always_ff @(posedge capture_clk[BEATS]) begin
    source_rec <= read_data[BEATS][RECORD_W-1:0];
  end

  // Find a pixel that a waiting center still reads, one or zero rows above the center
  assign overwrite_needed = (row_lead == 2'd2 && center_up && {1'b0, write_col} + 9'd1 >= {1'b0, center_col} && write_col < frame_width)
                         || (row_lead == 2'd3 && write_col < frame_width && ({1'b0, write_col} + 9'd1 >= {1'b0, center_col} || center_down));

  // Writes never overwrite a pixel that is still to be read
  assert property (@(posedge clk) disable iff (!core_rst_n) !(write_go && advance && frame_valid && overwrite_needed));

  // Row lead stays within 0..3
  assert property (@(posedge clk) disable iff (!core_rst_n) !advance || !(row_lead == 2'd3 && lead_up && !lead_down));
  assert property (@(posedge clk) disable iff (!core_rst_n) !advance || !(row_lead == 2'd0 && lead_down && !lead_up));

  // Hold handshakes
  assert property (@(posedge clk) disable iff (!core_rst_n) !sen_hold_release || sen_hold_valid);
  assert property (@(posedge clk) disable iff (!core_rst_n) !prv_hold_release || prv_hold_valid);
  assert property (@(posedge clk) disable iff (!core_rst_n) !frame_pop || frame_valid);

  // Capture banks see no clock edge while stalled or between source steps
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_capture_check
    assert property (@(posedge capture_clk[bank]) disable iff (!core_rst_n || scan_en) advance);
  end

endmodule
