// Occlusion-PME testbench types, run state and reporting
package pme_tb_pkg;

  typedef bit [511:0] line_t;
  typedef bit [63:0] strobe_t;
  typedef bit [33:0] page_t;
  typedef bit [39:0] line_address_t;

  localparam strobe_t ALL_BYTES = '1;
  localparam int PAGE_LINES = 64;
  localparam int SLOTS_PER_LANE = 8;
  localparam int READS_PER_LANE = 16;
  localparam int BANK_LINES = 128;

  // run state
  int unsigned lanes = 4;
  longint cycle = 0;
  int unsigned errors = 0;
  int unsigned error_lines = 40;
  string fault = "none";

  function automatic void fail(string check, string text);
    errors++;
    if (errors <= error_lines)
      $display("ERROR %s, cycle %0d: %s", check, cycle, text);
  endfunction

  function automatic bit chance(int unsigned percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  // content of a line that nothing has written yet
  function automatic line_t initial_line(line_address_t address);
    bit [63:0] state;
    line_t value;
    state = {24'h9e3779, address} ^ 64'h2545_f491_4f6c_dd1d;
    for (int i = 0; i < 8; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      value[64*i +: 64] = state;
    end
    return value;
  endfunction

  function automatic line_t random_line();
    line_t value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom();
    return value;
  endfunction

  function automatic strobe_t random_strobes();
    strobe_t value;
    case ($urandom_range(4, 0))
      0: value = ALL_BYTES;
      1: value = strobe_t'(64'hff) << (8 * $urandom_range(7, 0));
      2: value = strobe_t'(1) << $urandom_range(63, 0);
      default: value = {$urandom(), $urandom()};
    endcase
    if (value == 0)
      value = 1;
    return value;
  endfunction

  function automatic line_t merge_bytes(line_t base, line_t data, strobe_t strobes);
    for (int i = 0; i < 64; i++)
      if (strobes[i])
        base[8*i +: 8] = data[8*i +: 8];
    return base;
  endfunction

  function automatic strobe_t equal_bytes(line_t first, line_t second);
    strobe_t same;
    for (int i = 0; i < 64; i++)
      same[i] = first[8*i +: 8] == second[8*i +: 8];
    return same;
  endfunction

  function automatic int first_zero(strobe_t bytes);
    for (int i = 0; i < 64; i++)
      if (!bytes[i])
        return i;
    return -1;
  endfunction

endpackage
