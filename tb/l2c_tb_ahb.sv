// AHB-Lite master model

module l2c_tb_ahb
  import l2c_ref_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        other_stall,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  bus_request_t address_item;
  bus_request_t data_item;
  bit address_active;
  bit data_active;
  int hold;
  int waits;
  longint data_start;

  // Edge, counted from H0, that drives the first address phase after a reset.
  // The block samples it on the next edge.
  int first_address_edge = RESET_STAGES - 1;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 0;
    hwdata = 0;
    other_stall = 0;
  end

  task automatic drive_idle();
    hsel <= 0;
    haddr <= 0;
    htrans <= 2'b00;
    hwrite <= 0;
    hsize <= 0;
  endtask

  function automatic bit is_transfer(bus_request_t item);
    return !item.unselected && item.kind < 2;
  endfunction

  function automatic void finish(bus_request_t item, bit [31:0] data, int wait_states, longint start);
    bus_result_t result;
    result.data = item.write ? 32'h0 : data;
    result.waits = wait_states;
    result.start_cycle = start;
    result.done_cycle = cycle;
    bus_results.push_back(result);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (block_in_reset() && hreadyout !== 1'b1) fail($sformatf("ahb_hreadyout is %b in reset", hreadyout));
      address_active = 0;
      data_active = 0;
      hold = 0;
      drive_idle();
      hwdata <= 0;
      other_stall <= 0;
    end else begin
      if (hresp !== 1'b0) fail($sformatf("ahb_hresp is %b", hresp));
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1) fail("ahb_hreadyout is unknown");
      if (hreadyout !== 1'b1 && open_cycle >= 0 && cycle > open_cycle + 2)
        fail("ahb_hreadyout low after the set walk ended");

      // Another slave holds the bus while an address phase waits on it
      if (other_stall) begin
        if (hold > 0) hold--;
        if (hold == 0) begin
          other_stall <= 0;
          if (address_item.withdraw) begin
            finish(address_item, 0, 0, cycle);
            address_active = 0;
            drive_idle();
          end
        end
      end else if (hreadyout === 1'b1) begin

        // Complete the data phase
        if (data_active) begin
          if (!data_item.write && $isunknown(hrdata)) fail($sformatf("ahb_hrdata unknown reading %02h", data_item.address));
          finish(data_item, hrdata, waits, data_start);
          data_active = 0;
        end

        // Move the address phase on to its data phase
        if (address_active) begin
          if (is_transfer(address_item)) begin
            data_item = address_item;
            data_active = 1;
            data_start = cycle;
            waits = 0;
            hwdata <= address_item.write ? address_item.data : 32'h0;
          end else begin
            finish(address_item, 0, 0, cycle);
          end
          address_active = 0;
        end

        // Start the next address phase, held by another slave where the request asks. By
        // default the first one after a reset is sampled on the edge at which the block leaves it.
        if (bus_requests.size() > 0 && !(bus_requests[0].hold > 0 && data_active) &&
            cycle >= reset_release_cycle + first_address_edge) begin
          address_item = bus_requests.pop_front();
          address_active = 1;
          hsel <= !address_item.unselected;
          haddr <= address_item.address;
          case (address_item.kind)
            0: htrans <= 2'b10;
            1: htrans <= 2'b11;
            2: htrans <= 2'b01;
            default: htrans <= 2'b00;
          endcase
          hwrite <= address_item.write;
          hsize <= address_item.size;
          hold = address_item.hold;
          if (hold > 0) other_stall <= 1;
        end else begin
          drive_idle();
        end
      end else if (data_active) begin
        waits++;
      end
    end
  end

endmodule
