// AHB-Lite registers and handshake

module hpf_ahb_regs
  import hpf_pkg::*;
(
  // fabric side
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic                    hresp,
  output logic [31:0]             hrdata,

  // resets and test
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  // core side
  input  logic                    status_busy,
  input  logic                    sen_sync_error,
  input  logic                    prv_sync_error,
  input  logic                    frame_done,
  output logic                    cfg_enable,
  output logic                    cfg_temporal,
  output logic [WIDTH_W-1:0]      cfg_width,
  output logic [HEIGHT_W-1:0]     cfg_height,
  output logic [SUM_W-1:0]        cfg_threshold,
  output logic [32*WEIGHT_W-1:0]  cfg_weight
);

  // register map, word index haddr[5:2]
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_CTRL = 4'd1;
  localparam logic [3:0] REG_STATUS = 4'd2;
  localparam logic [3:0] REG_FRAME_SIZE = 4'd3;
  localparam logic [3:0] REG_THRESHOLD = 4'd4;
  localparam logic [3:0] REG_FRAME_COUNT = 4'd5;

  localparam logic [31:0] ID_VALUE = 32'h4850_4601;
  localparam logic [WIDTH_W-1:0] WIDTH_RESET = 8'd160;
  localparam logic [HEIGHT_W-1:0] HEIGHT_RESET = 12'd120;
  localparam logic [WEIGHT_W-1:0] WEIGHT_RESET = 5'd16;

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_CAPTURE,
    BUS_WAIT,
    BUS_ERROR
  } bus_state_t;

  // fabric domain signals
  bus_state_t  bus_state;
  logic        core_reset_view_n;
  logic        core_in_reset;
  logic        address_phase;
  logic        address_mapped;
  logic        address_legal;
  logic        transfer_open;
  logic        request;
  logic        acknowledge_sync;
  logic [3:0]  hold_index;
  logic        hold_write;
  logic [31:0] hold_wdata;

  // core domain signals
  logic        request_sync;
  logic        acknowledge;
  logic        execute;
  logic        execute_write;
  logic        frame_size_legal;
  logic        sen_error;
  logic        prv_error;
  logic [31:0] frame_count;
  logic [31:0] register_value;
  logic [31:0] read_data;
  logic        response_error;

  // fabric domain

  // see the core reset on hclk
  hpf_reset_sync u_core_reset_view (
    .clk       (hclk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_view_n)
  );

  // Register the core reset view once more before use. It asserts asynchronously and
  // fans out to several state flops, which must not resolve it differently.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_in_reset <= 1'b0;
    end else begin
      core_in_reset <= !core_reset_view_n;
    end
  end

  // Reset to 1, so that after hresetn the slave treats the acknowledge as high until a
  // real low has passed both stages. A reset value of 0 would hide an acknowledge left
  // high by the core and let a new request complete on it.
  hpf_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // decode the address phase
  assign address_phase = hsel && htrans[1] && hready;
  assign address_mapped = haddr[11:6] == 6'd0 && haddr[5:3] != 3'b011;
  assign address_legal = address_mapped && haddr[1:0] == 2'b00 && hsize == 3'b010;
  assign transfer_open = bus_state == BUS_IDLE && address_phase && address_legal && !core_in_reset;

  // Hold address, direction and write data without reset. A request that the core has
  // already seen when hresetn falls is then carried out with its own data.
  always_ff @(posedge hclk) begin
    if (transfer_open) begin
      hold_index <= haddr[5:2];
      hold_write <= hwrite;
    end
  end

  // take write data in the first data-phase cycle
  always_ff @(posedge hclk) begin
    if (bus_state == BUS_CAPTURE && hold_write) begin
      hold_wdata <= hwdata;
    end
  end

  // bus state, response and request
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state <= BUS_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      request <= 1'b0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (transfer_open) begin
            bus_state <= BUS_CAPTURE;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else if (address_phase) begin
            bus_state <= BUS_ERROR;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end

        BUS_CAPTURE: begin
          if (core_in_reset) begin
            bus_state <= BUS_ERROR;
            hresp <= 1'b1;
          end else begin
            bus_state <= BUS_WAIT;
            request <= !acknowledge_sync;
          end
        end

        BUS_WAIT: begin
          if (core_in_reset) begin
            bus_state <= BUS_ERROR;
            hresp <= 1'b1;
            request <= 1'b0;
          end else if (request && acknowledge_sync) begin
            request <= 1'b0;
            if (!hold_write) begin
              hrdata <= read_data;
            end
            if (response_error) begin
              bus_state <= BUS_ERROR;
              hresp <= 1'b1;
            end else begin
              bus_state <= BUS_IDLE;
              hreadyout <= 1'b1;
            end
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
          end
        end

        BUS_ERROR: begin
          bus_state <= BUS_IDLE;
          hreadyout <= 1'b1;
        end

        default: begin
          bus_state <= BUS_IDLE;
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          request <= 1'b0;
        end
      endcase
    end
  end

  // core domain

  // Reset to 1, so that a request seen low after a core reset is a real low and not
  // the reset value of the stages.
  hpf_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Acknowledge follows the synchronized request. It resets to 1, so the core acts
  // only on a request that rises after the core has seen it low since its reset.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b1;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign execute = request_sync && !acknowledge;
  assign execute_write = execute && hold_write;

  // check the frame size
  assign frame_size_legal = hold_wdata[7:0] >= 8'd3
                         && hold_wdata[7:0] <= 8'd160
                         && hold_wdata[27:16] >= 12'd3;

  // control, size and threshold
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_temporal <= 1'b0;
      cfg_width <= WIDTH_RESET;
      cfg_height <= HEIGHT_RESET;
      cfg_threshold <= '0;
    end else if (execute_write) begin
      case (hold_index)
        REG_CTRL: begin
          cfg_enable <= hold_wdata[0];
          cfg_temporal <= hold_wdata[1];
        end
        REG_FRAME_SIZE: begin
          if (frame_size_legal) begin
            cfg_width <= hold_wdata[7:0];
            cfg_height <= hold_wdata[27:16];
          end
        end
        REG_THRESHOLD: begin
          cfg_threshold <= hold_wdata[22:0];
        end
        default: begin
        end
      endcase
    end
  end

  // weight table, entry 4j+n from WEIGHTj bits 8n+4..8n
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_weight <= {32{WEIGHT_RESET}};
    end else if (execute_write && hold_index[3]) begin
      for (int j = 0; j < 8; j++) begin
        if (hold_index[2:0] == 3'(j)) begin
          for (int n = 0; n < 4; n++) begin
            cfg_weight[(4*j+n)*WEIGHT_W +: WEIGHT_W] <= hold_wdata[8*n +: WEIGHT_W];
          end
        end
      end
    end
  end

  // sticky sync errors, a new error wins over a clear
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sen_error <= 1'b0;
      prv_error <= 1'b0;
    end else begin
      if (execute_write && hold_index == REG_STATUS) begin
        sen_error <= (sen_error && !hold_wdata[1]) || sen_sync_error;
        prv_error <= (prv_error && !hold_wdata[2]) || prv_sync_error;
      end else begin
        sen_error <= sen_error || sen_sync_error;
        prv_error <= prv_error || prv_sync_error;
      end
    end
  end

  // count finished frames
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_count <= '0;
    end else if (frame_done) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // select the read value
  always_comb begin
    register_value = '0;
    case (hold_index)
      REG_ID: begin
        register_value = ID_VALUE;
      end
      REG_CTRL: begin
        register_value[0] = cfg_enable;
        register_value[1] = cfg_temporal;
      end
      REG_STATUS: begin
        register_value[0] = status_busy;
        register_value[1] = sen_error;
        register_value[2] = prv_error;
      end
      REG_FRAME_SIZE: begin
        register_value[7:0] = cfg_width;
        register_value[27:16] = cfg_height;
      end
      REG_THRESHOLD: begin
        register_value[22:0] = cfg_threshold;
      end
      REG_FRAME_COUNT: begin
        register_value = frame_count;
      end
      default: begin
        if (hold_index[3]) begin
          for (int n = 0; n < 4; n++) begin
            register_value[8*n +: WEIGHT_W] = cfg_weight[(4*hold_index[2:0]+n)*WEIGHT_W +: WEIGHT_W];
          end
        end
      end
    endcase
  end

  // The response registers have no reset. They change only when the core executes an
  // access, so a reset of either side never leaves the slave reading half-cleared data.
  always_ff @(posedge clk) begin
    if (execute && !hold_write) begin
      read_data <= register_value;
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      response_error <= hold_write && hold_index == REG_FRAME_SIZE && !frame_size_legal;
    end
  end

endmodule
