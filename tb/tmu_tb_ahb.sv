  // ahb-lite master, one transfer at a time
  localparam int AHB_TIMEOUT = 20000;
  localparam int OWNER_CONTROL = 1;
  localparam int OWNER_TEST = 2;

  int bus_owner = 0;
  longint lock_wait_cycles = 0;
  bit fab_reset_seen = 1'b0;
  int transfers = 0;
  int last_ready_wait = 0;
  int last_data_wait = 0;
  bit data_phase = 1'b0;
  bit transfer_cut = 1'b0;

  // pixel-domain transfers, each answered within both handshakes and the pixel side's own clocks
  localparam int ACCESS_CYCLES = 20;
  int resets_applied = 0;
  int pixel_transfers = 0;
  int longest_pixel_wait = 0;

  // register shadow as written over the bus
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDR_CONTRAST = 16'h000c;
  localparam logic [15:0] ADDR_COMMAND = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h001c;
  localparam logic [15:0] ADDR_LEARN_ARM = 16'h0020;
  localparam logic [15:0] ADDR_LEARN_DONE = 16'h0024;
  localparam logic [15:0] ADDR_FLAGGED = 16'h0028;
  localparam logic [15:0] ADDR_LEARN_POS = 16'h0040;
  localparam logic [15:0] ADDR_PAIRS = 16'h0080;
  localparam logic [15:0] ADDR_BAND_PIXELS = 16'h0084;
  localparam logic [15:0] ADDR_FRAMES = 16'h0098;
  localparam logic [15:0] ADDR_TEMPLATE = 16'h4000;

  logic [31:0] shadow [0:31];

  function automatic bit in_pixel_domain(logic [15:0] addr);
    return addr == ADDR_LEARN_DONE || addr == ADDR_FLAGGED || (addr >= ADDR_PAIRS && addr <= ADDR_FRAMES) ||
           (addr >= ADDR_TEMPLATE && addr < ADDR_TEMPLATE + 16'h2000);
  endfunction

  function automatic bit is_setting(logic [15:0] addr);
    return addr == ADDR_CTRL || addr == ADDR_THRESHOLD || addr == ADDR_CONTRAST || addr == ADDR_LEARN_ARM ||
           (addr >= ADDR_LEARN_POS && addr <= ADDR_LEARN_POS + 16'h34 && addr[1:0] == 2'b00);
  endfunction

  function automatic logic [31:0] field_mask(logic [15:0] addr);
    case (addr)
      ADDR_CTRL: return 32'h0000_0173;
      ADDR_THRESHOLD: return 32'h0000_00ff;
      ADDR_CONTRAST: return 32'h0fff_ffff;
      ADDR_IRQ_ENABLE: return 32'h0000_0007;
      ADDR_LEARN_ARM: return 32'h0000_3fff;
      default: return 32'h03ff_ffff;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] addr);
    case (addr)
      ADDR_CTRL: return 32'h0000_0100;
      ADDR_CONTRAST: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset(bit settings_too);
    shadow[ADDR_IRQ_ENABLE[7:2]] = 32'h0;
    if (settings_too)
      for (int a = 4; a < 128; a += 4)
        if (is_setting(a[15:0]))
          shadow[a[6:2]] = reset_value(a[15:0]);
  endfunction

  function automatic void shadow_write(logic [15:0] addr, logic [31:0] data);
    if (is_setting(addr) || addr == ADDR_IRQ_ENABLE)
      shadow[addr[6:2]] = data & field_mask(addr);
  endfunction

  task automatic lock_bus(int owner);
    while (bus_owner != 0 && bus_owner != owner) begin
      @(posedge fab_clk);
      lock_wait_cycles++;
    end
    bus_owner = owner;
  endtask

  task automatic unlock_bus(int owner);
    if (bus_owner == owner)
      bus_owner = 0;
  endtask

  // one nonsequential word transfer; error is 1 for an ERROR response
  task automatic ahb_transfer(input int owner, input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output bit error, output logic [31:0] rdata);
    int waited;
    int resets_before;
    bit first_error;
    bit own_lock;
    own_lock = bus_owner != owner;
    if (own_lock)
      lock_bus(owner);
    error = 1'b1;
    rdata = 32'h0;
    transfer_cut = 1'b0;

    // address phase, held until the bus is ready; driven just after the edge, because the simulator may not defer
    // nonblocking assignments made in a task of an initial block
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge fab_clk);
      waited++;
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("time-out: hready stayed low for %0d cycles at the address phase of %s 0x%04h", waited,
                       write ? "a write to" : "a read of", addr));
        finish_bench();
      end
    end while (ahb_hready !== 1'b1 || !fab_rst_n);
    last_ready_wait = waited - 1;

    // data phase; a fabric reset in it ends the transfer with no response
    data_phase = 1'b1;
    resets_before = resets_applied;
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    first_error = 1'b0;
    waited = 0;
    forever begin
      @(posedge fab_clk);
      waited++;
      if (!fab_rst_n) begin
        transfer_cut = 1'b1;
        break;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail($sformatf("hreadyout or hresp unknown in the data phase of 0x%04h", addr));
        break;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp && !first_error)
          fail($sformatf("ERROR response to 0x%04h without its first cycle (hreadyout low)", addr));
        if (!ahb_hresp && first_error)
          fail($sformatf("ERROR response to 0x%04h ended with OKAY", addr));
        error = ahb_hresp;
        rdata = ahb_hrdata;
        if (!write && !error && $isunknown(ahb_hrdata))
          fail($sformatf("hrdata of 0x%04h is unknown", addr));
        break;
      end
      if (ahb_hresp)
        first_error = 1'b1;
      else if (first_error)
        fail($sformatf("hresp fell in the middle of an ERROR response to 0x%04h", addr));
      if (waited > AHB_TIMEOUT) begin
        fail($sformatf("time-out: no response to %s 0x%04h after %0d cycles", write ? "a write to" : "a read of", addr,
                       waited));
        finish_bench();
      end
    end
    data_phase = 1'b0;
    last_data_wait = waited;

    // an access held back or lost in the pixel domain shows here, long before the time-out
    if (in_pixel_domain(addr) && addr[1:0] == 2'b00 && !transfer_cut && resets_applied == resets_before) begin
      pixel_transfers++;
      if (waited > longest_pixel_wait)
        longest_pixel_wait = waited;
      if (waited > ACCESS_CYCLES)
        fail($sformatf("%s 0x%04h answered after %0d cycles, more than the %0d of the two handshakes",
                       write ? "write to" : "read of", addr, waited, ACCESS_CYCLES));
    end
    transfers++;
    if (own_lock)
      unlock_bus(owner);
  endtask

  task automatic bus_write(input int owner, input logic [15:0] addr, input logic [31:0] data, input string why);
    bit error;
    logic [31:0] rdata;
    ahb_transfer(owner, 1'b1, addr, data, error, rdata);
    if (error)
      fail($sformatf("%s: write of %08h to 0x%04h got ERROR", why, data, addr));
    else
      shadow_write(addr, data);
  endtask

  task automatic bus_read(input int owner, input logic [15:0] addr, output logic [31:0] data, output bit error);
    ahb_transfer(owner, 1'b0, addr, 32'h0, error, data);
  endtask

  // read with OKAY expected, and the masked value compared
  task automatic bus_expect(input int owner, input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string why);
    bit error;
    logic [31:0] data;
    bus_read(owner, addr, data, error);
    if (error)
      fail($sformatf("%s: read of 0x%04h got ERROR", why, addr));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%04h reads %08h, expected %08h under mask %08h", why, addr, data, value, mask));
  endtask

  // every setting register against the shadow
  task automatic check_settings(input int owner, input string why);
    for (int a = 4; a < 128; a += 4)
      if (is_setting(a[15:0]))
        bus_expect(owner, a[15:0], shadow[a[6:2]], field_mask(a[15:0]), why);
  endtask

  // read until the masked bits equal value; fails after max_cycles fabric cycles
  task automatic bus_poll(input int owner, input logic [15:0] addr, input logic [31:0] value, input logic [31:0] mask,
                          input int max_cycles, input string why);
    longint start;
    longint waited_start;
    logic [31:0] data;
    bit error;
    string response;
    start = fab_cycle;
    waited_start = lock_wait_cycles;
    forever begin
      bus_read(owner, addr, data, error);
      if (!error && (data & mask) == (value & mask))
        break;
      if ((fab_cycle - start) - (lock_wait_cycles - waited_start) > max_cycles) begin
        response = error ? "ERROR" : "OKAY";
        fail($sformatf("%s: 0x%04h still reads %08h (%s) after %0d cycles, waiting for %08h under mask %08h", why,
                       addr, data, response, max_cycles, value, mask));
        break;
      end
    end
  endtask
