module d2d_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        link_enable,
  output logic        retrain,
  output logic [15:0] replay_timeout,

  input  logic [2:0]  link_state,
  input  logic [3:0]  slices_locked,
  input  logic [3:0]  slices_far_locked,
  input  logic        aligned,

  input  logic        count_parity,
  input  logic        count_nak,
  input  logic        count_replay,
  input  logic        count_retrain,
  input  logic [7:0]  count_lost,
  input  logic        count_drop_full,
  input  logic [3:0]  event_loa,
  input  logic [3:0]  event_overrun,
  input  logic [3:0]  event_underrun
);

  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_STATUS         = 12'h008;
  localparam logic [11:0] ADDR_REPLAY_TIMEOUT = 12'h00C;
  localparam logic [11:0] ADDR_CNT_PARITY     = 12'h010;
  localparam logic [11:0] ADDR_CNT_NAK        = 12'h014;
  localparam logic [11:0] ADDR_CNT_REPLAY     = 12'h018;
  localparam logic [11:0] ADDR_CNT_RETRAIN    = 12'h01C;
  localparam logic [11:0] ADDR_CNT_LOST       = 12'h020;
  localparam logic [11:0] ADDR_CNT_DROP_FULL  = 12'h024;
  localparam logic [11:0] ADDR_EVENTS         = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'hD2D00100;

  localparam int COUNTERS = 6;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    DRIVE,
    WAIT
  } phase_t;

  logic                 request;
  phase_t               phase;
  logic                 access_write;
  logic [11:0]          access_addr;
  logic [15:0]          access_wdata;
  logic                 reading;
  logic                 writing;

  logic [7:0]           increment [COUNTERS];
  logic [11:0]          event_pulse;
  logic [31:0]          counter [COUNTERS];
  logic [COUNTERS-1:0]  counter_read;
  logic [11:0]          events;
  logic [31:0]          status_value;
  logic [31:0]          read_value;

  // request synchronizer
  d2d_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (reg_req),
    .q       (request)
  );

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= IDLE;
      reg_ack <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (request) begin
            phase <= ACCESS;
          end
        end
        ACCESS: begin
          phase <= DRIVE;
        end
        DRIVE: begin
          phase   <= WAIT;
          reg_ack <= 1'b1;
        end
        default: begin
          if (!request) begin
            phase   <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // address and data are stable well before the synchronized request
  always_ff @(posedge clk) begin
    if (phase == IDLE) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata[15:0];
    end
  end

  assign reading = (phase == ACCESS) && !access_write;
  assign writing = (phase == ACCESS) && access_write;

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable    <= 1'b0;
      retrain        <= 1'b0;
      replay_timeout <= 16'h0100;
    end else begin
      retrain <= 1'b0;
      if (writing && access_addr == ADDR_CTRL) begin
        link_enable <= access_wdata[0];
        retrain     <= access_wdata[1];
      end
      if (writing && access_addr == ADDR_REPLAY_TIMEOUT) begin
        replay_timeout <= access_wdata[15:0];
      end
    end
  end

  // event inputs registered once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment   <= '{default: '0};
      event_pulse <= '0;
    end else begin
      increment[0] <= {7'd0, count_parity};
      increment[1] <= {7'd0, count_nak};
      increment[2] <= {7'd0, count_replay};
      increment[3] <= {7'd0, count_retrain};
      increment[4] <= count_lost;
      increment[5] <= {7'd0, count_drop_full};
      event_pulse  <= {event_underrun, event_overrun, event_loa};
    end
  end

  // saturating counters, cleared by a read
  assign counter_read[0] = reading && access_addr == ADDR_CNT_PARITY;
  assign counter_read[1] = reading && access_addr == ADDR_CNT_NAK;
  assign counter_read[2] = reading && access_addr == ADDR_CNT_REPLAY;
  assign counter_read[3] = reading && access_addr == ADDR_CNT_RETRAIN;
  assign counter_read[4] = reading && access_addr == ADDR_CNT_LOST;
  assign counter_read[5] = reading && access_addr == ADDR_CNT_DROP_FULL;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [31:0] base;
    logic [32:0] sum;

    assign base = counter_read[i] ? 32'd0 : counter[i];
    assign sum  = {1'b0, base} + {25'd0, increment[i]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (sum[32]) begin
        counter[i] <= '1;
      end else begin
        counter[i] <= sum[31:0];
      end
    end
  end

  // sticky events, write 1 to clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else if (writing && access_addr == ADDR_EVENTS) begin
      events <= (events & ~access_wdata[11:0]) | event_pulse;
    end else begin
      events <= events | event_pulse;
    end
  end

  // read data
  assign status_value = {19'd0, aligned, slices_far_locked, slices_locked, 1'b0, link_state};

  always_comb begin
    case (access_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CTRL:           read_value = {31'd0, link_enable};
      ADDR_STATUS:         read_value = status_value;
      ADDR_REPLAY_TIMEOUT: read_value = {16'd0, replay_timeout};
      ADDR_CNT_PARITY:     read_value = counter[0];
      ADDR_CNT_NAK:        read_value = counter[1];
      ADDR_CNT_REPLAY:     read_value = counter[2];
      ADDR_CNT_RETRAIN:    read_value = counter[3];
      ADDR_CNT_LOST:       read_value = counter[4];
      ADDR_CNT_DROP_FULL:  read_value = counter[5];
      ADDR_EVENTS:         read_value = {20'd0, events};
      default:             read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reading) begin
      reg_rdata <= read_value;
    end
  end

endmodule
