// ----------------------------------------------------------------------------
// sf_axil_master.sv  AXI4-Lite master for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sf_axil_master (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 400;

  typedef enum int {IDLE, ADDRESS, PAUSE, RESPONSE} phase_e;

  // Set by the bench while it resets the port on purpose
  bit          abort = 0;

  // Set by the bench to leave a response waiting
  bit          hold_response = 0;
  int          errors = 0;

  // One access at a time
  // The handshakes run in a clocked process, which samples the port before the
  // edge as the design does. A task would sample it after the edge in Verilator.
  bit          start = 0;
  bit          write_access = 0;
  logic [15:0] address = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  strobe = '0;
  logic [31:0] read_data = '0;
  logic [1:0]  response = '0;
  bit          completed = 0;
  event        finished;

  phase_e      phase = IDLE;
  bit          address_done = 0;
  bit          data_done = 0;
  int          waited = 0;
  int          pause = 0;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    awprot  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b0;
    arvalid = 1'b0;
    araddr  = '0;
    arprot  = '0;
    rready  = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: AXI4-Lite: %s at %0t", message, $realtime);
  endfunction

  task automatic stop(input bit done);
    awvalid <= 1'b0;
    wvalid  <= 1'b0;
    bready  <= 1'b0;
    arvalid <= 1'b0;
    rready  <= 1'b0;
    completed = done;
    phase     = IDLE;
    -> finished;
  endtask

  always @(posedge axi_clk) begin
    if (phase != IDLE) waited++;
    if (phase != IDLE && abort) begin
      stop(1'b0);
    end else if (phase != IDLE && waited > TIMEOUT) begin
      fail($sformatf("%s of %h not answered", write_access ? "write" : "read", address));
      stop(1'b0);
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            start        = 1'b0;
            waited       = 0;
            completed    = 1'b0;
            address_done = 1'b0;
            data_done    = !write_access;
            if (write_access) begin
              awvalid <= 1'b1;
              awaddr  <= address;
              awprot  <= 3'($urandom_range(7));
              wvalid  <= 1'b1;
              wdata   <= write_data;
              wstrb   <= strobe;
            end else begin
              arvalid <= 1'b1;
              araddr  <= address;
              arprot  <= 3'($urandom_range(7));
            end
            phase = ADDRESS;
          end
        end
        ADDRESS: begin
          if (awvalid && awready) begin
            awvalid <= 1'b0;
            address_done = 1'b1;
          end
          if (wvalid && wready) begin
            wvalid <= 1'b0;
            data_done = 1'b1;
          end
          if (arvalid && arready) begin
            arvalid <= 1'b0;
            address_done = 1'b1;
            data_done    = 1'b1;
          end
          if (address_done && data_done) begin
            pause = $urandom_range(2);
            phase = PAUSE;
          end
        end
        PAUSE: begin
          if (hold_response) begin
            waited = 0;
          end else if (pause-- == 0) begin
            bready <= write_access;
            rready <= !write_access;
            phase = RESPONSE;
          end
        end
        default: begin
          if (write_access && bvalid && bready) begin
            response = bresp;
            stop(1'b1);
          end else if (!write_access && rvalid && rready) begin
            read_data = rdata;
            response  = rresp;
            stop(1'b1);
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Access from the bench
  // ==========================================================================

  task automatic access(input bit write, input logic [15:0] where, input logic [31:0] data,
                        input logic [3:0] byte_enables, output logic [31:0] data_read,
                        output logic [1:0] answer, output bit done);
    write_access = write;
    address      = where;
    write_data   = data;
    strobe       = byte_enables;
    response     = 2'b11;
    read_data    = '0;
    start        = 1'b1;
    @(finished);
    data_read = read_data;
    answer    = response;
    done      = completed;
  endtask

endmodule
