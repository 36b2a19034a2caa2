// Deveron-TDI reference model

// register shadow
int slots;
logic [31:0] slot_ox [32];
logic [31:0] slot_oy [32];
logic [17:0] slot_cos [32];
logic [17:0] slot_sin [32];
bit model_enable;
logic [4:0] model_sticky;
logic [31:0] model_stacks;

// sum and weight planes, and a second pair for a slot write of uncertain timing
logic [31:0] plane_sum [PIXELS];
logic [15:0] plane_weight [PIXELS];
logic [31:0] other_sum [PIXELS];
logic [15:0] other_weight [PIXELS];
bit other_active;

// ingress state
bit at_header;
bit in_resync;
bit stack_open;
int stack_x0;
int stack_y0;
int frame_beat;
bit frame_valid;
bit frame_last;
int frame_x0;
int frame_y0;
logic [31:0] frame_vector [4];
logic [31:0] other_vector [4];
longint frame_header_cycle;
longint headers_seen;
longint first_header_cycles[$];
longint stacks_closed;
longint last_close_cycle;

function automatic void planes_clear();
  for (int index = 0; index < PIXELS; index++) begin
    plane_sum[index] = 32'h0;
    plane_weight[index] = 16'h0;
  end
  other_active = 1'b0;
endfunction

function automatic void slots_clear();
  for (int slot = 0; slot < 32; slot++) begin
    slot_ox[slot] = 32'h0;
    slot_oy[slot] = 32'h0;
    slot_cos[slot] = 18'h0;
    slot_sin[slot] = 18'h0;
  end
endfunction

function automatic void model_init();
  slots = 16;
  slots_clear();
  planes_clear();
  model_enable = 1'b0;
  model_sticky = 5'h0;
  model_stacks = 32'h0;
  at_header = 1'b1;
  in_resync = 1'b1;
  stack_open = 1'b0;
  stack_x0 = 0;
  stack_y0 = 0;
  frame_beat = 0;
  frame_valid = 1'b0;
  frame_last = 1'b0;
  frame_x0 = 0;
  frame_y0 = 0;
  frame_header_cycle = 0;
  headers_seen = 0;
  first_header_cycles.delete();
  stacks_closed = 0;
  last_close_cycle = 0;
endfunction

// compute reset: registers, planes and any result tile
function automatic void model_compute_reset();
  slots_clear();
  planes_clear();
  model_enable = 1'b0;
  model_sticky = 5'h0;
  model_stacks = 32'h0;
  at_header = 1'b1;
  in_resync = 1'b1;
  stack_open = 1'b0;
  disable_at_frame_end = 1'b0;
  disabled_from = cycle + 1;
  expect_q.delete();
  tile_beat = 0;
  hold_pending = 1'b0;
  result_wait = 0;
endfunction

// clear command: abandon the stack and the frame, then resync
function automatic void model_clear();
  planes_clear();
  stack_open = 1'b0;
  at_header = 1'b1;
  in_resync = 1'b1;
endfunction

function automatic logic [31:0] sign18(logic [17:0] value);
  return {{14{value[17]}}, value};
endfunction

function automatic bit is_slot_address(logic [11:0] address);
  return address < 12'h100 && int'(address[7:2]) < slots;
endfunction

// register write, once acknowledged
function automatic void model_reg_write(logic [11:0] address, logic [31:0] data);
  if (is_slot_address(address)) begin
    case (address[1:0])
      2'd0: slot_ox[address[6:2]] = data;
      2'd1: slot_oy[address[6:2]] = data;
      2'd2: slot_cos[address[6:2]] = data[17:0];
      2'd3: slot_sin[address[6:2]] = data[17:0];
    endcase
  end else if (address == ADDR_CONTROL) begin
    model_enable = data[0];
    if (!data[0]) begin
      if ((at_header || in_resync) && cycle - last_accept_cycle > 8) begin
        disabled_from = cycle + 1;
      end else begin
        disabled_from = 0;
        disable_at_frame_end = 1'b1;
      end
    end
    if (data[1])
      model_clear();
  end else if (address == ADDR_STATUS) begin
    model_sticky &= ~data[12:8];
  end
endfunction

// expected read value of every register but status
function automatic logic [31:0] model_reg_read(logic [11:0] address);
  if (is_slot_address(address)) begin
    case (address[1:0])
      2'd0: return slot_ox[address[6:2]];
      2'd1: return slot_oy[address[6:2]];
      2'd2: return sign18(slot_cos[address[6:2]]);
      default: return sign18(slot_sin[address[6:2]]);
    endcase
  end
  if (address == ADDR_CONTROL)
    return {31'h0, model_enable};
  if (address == ADDR_STACKS)
    return model_stacks;
  if (address == ADDR_ID)
    return {ID_TEXT, 8'(slots)};
  return 32'h0;
endfunction

// one accepted stream beat
function automatic void model_accept(logic [31:0] data, logic last);
  if (in_resync) begin
    if (data[31] && data[5]) begin
      in_resync = 1'b0;
      model_header(data, last);
    end
  end else if (at_header) begin
    if (data[31])
      model_header(data, last);
    else
      model_sticky[FRAMING] = 1'b1;
  end else begin
    model_pixels(data, last);
  end
endfunction

function automatic void model_header(logic [31:0] data, logic last);
  int slot;
  bit first;
  slot = data[4:0];
  first = data[5];
  frame_last = data[6];
  frame_x0 = data[18:8];
  frame_y0 = data[29:19];
  headers_seen++;
  frame_header_cycle = cycle;

  // open, restart or adopt the stack
  if (first && stack_open) begin
    model_sticky[RESTART] = 1'b1;
    planes_clear();
    tready_low(6, CLEAR_CYCLES, "the clear pass of a restart");
  end
  if (!first && !stack_open)
    model_sticky[ORPHAN] = 1'b1;
  if (first || !stack_open) begin
    stack_open = 1'b1;
    stack_x0 = frame_x0;
    stack_y0 = frame_y0;
  end
  if (first)
    first_header_cycles.push_back(cycle);

  // copy the slot, and its pending write as the other outcome
  frame_valid = slot < slots;
  if (!frame_valid)
    model_sticky[SLOT] = 1'b1;
  if (frame_valid) begin
    frame_vector[0] = slot_ox[slot];
    frame_vector[1] = slot_oy[slot];
    frame_vector[2] = sign18(slot_cos[slot]);
    frame_vector[3] = sign18(slot_sin[slot]);
  end
  other_vector = frame_vector;
  if (frame_valid && pending_write && is_slot_address(pending_addr) && int'(pending_addr[6:2]) == slot) begin
    if (pending_lands >= 0) begin
      // A write with a known landing edge reaches the copy only if it lands by the acceptance edge.
      if (pending_lands <= cycle)
        frame_vector[pending_addr[1:0]] = pending_addr[1] ? sign18(pending_data[17:0]) : pending_data;
      other_vector = frame_vector;
    end else begin
      other_vector[pending_addr[1:0]] = pending_addr[1] ? sign18(pending_data[17:0]) : pending_data;
      if (!other_active) begin
        other_active = 1'b1;
        other_sum = plane_sum;
        other_weight = plane_weight;
      end
    end
  end

  frame_beat = 0;
  at_header = 1'b0;
  if (last)
    model_frame_end();
endfunction

function automatic void model_pixels(logic [31:0] data, logic last);
  if (frame_valid) begin
    model_splat(2 * frame_beat, data[11:0]);
    model_splat(2 * frame_beat + 1, data[27:16]);
  end
  frame_beat++;
  if (frame_beat == BEATS) begin
    if (!last)
      model_sticky[FRAMING] = 1'b1;
    if (check_frame_rate && cycle - frame_header_cycle > 2 * BEATS + 6)
      fail($sformatf("frame took %0d cycles from its header to its last beat at full rate", cycle - frame_header_cycle));
    model_frame_end();
  end else if (last) begin
    model_sticky[FRAMING] = 1'b1;
    model_frame_end();
  end
endfunction

function automatic void model_frame_end();
  at_header = 1'b1;
  if (disable_at_frame_end) begin
    disable_at_frame_end = 1'b0;
    disabled_from = cycle + 3;
  end
  if (frame_last)
    model_close_stack();
endfunction

// bilinear split of one source pixel
function automatic void model_splat(int index, logic [11:0] pixel);
  model_splat_into(index, pixel, frame_vector, 1'b1);
  if (other_active)
    model_splat_into(index, pixel, other_vector, 1'b0);
endfunction

function automatic void model_splat_into(int index, logic [11:0] pixel, logic [31:0] vector [4], bit main);
  longint x;
  longint y;
  longint ox;
  longint oy;
  longint cosine;
  longint sine;
  logic [31:0] u;
  logic [31:0] v;
  int column;
  int row;
  int fx;
  int fy;
  int ax;
  int ay;
  x = frame_x0 + index % SIDE;
  y = frame_y0 + index / SIDE;
  ox = longint'(signed'(vector[0]));
  oy = longint'(signed'(vector[1]));
  cosine = longint'(signed'(vector[2]));
  sine = longint'(signed'(vector[3]));
  u = 32'(cosine * x - sine * y + ox - (longint'(stack_x0) <<< 16));
  v = 32'(sine * x + cosine * y + oy - (longint'(stack_y0) <<< 16));
  column = signed'(u) >>> 16;
  row = signed'(v) >>> 16;
  fx = u[15:8];
  fy = v[15:8];
  ax = 256 - fx;
  ay = 256 - fy;
  model_add(column, row, (ax * ay + 128) >> 8, pixel, main);
  model_add(column + 1, row, (fx * ay + 128) >> 8, pixel, main);
  model_add(column, row + 1, (ax * fy + 128) >> 8, pixel, main);
  model_add(column + 1, row + 1, (fx * fy + 128) >> 8, pixel, main);
endfunction

function automatic void model_add(int column, int row, int weight, logic [11:0] pixel, bit main);
  int index;
  logic [16:0] total;
  if (column < 0 || column >= SIDE || row < 0 || row >= SIDE)
    return;
  index = row * SIDE + column;
  if (main) begin
    total = {1'b0, plane_weight[index]} + 17'(weight);
    if (total[16])
      model_sticky[OVERFLOW] = 1'b1;
    plane_weight[index] = total[15:0];
    plane_sum[index] = plane_sum[index] + 32'(pixel) * 32'(weight);
  end else begin
    other_weight[index] = other_weight[index] + 16'(weight);
    other_sum[index] = other_sum[index] + 32'(pixel) * 32'(weight);
  end
endfunction

// drain rounding and saturation
function automatic logic [15:0] drain_value(logic [31:0] sum, logic [15:0] weight);
  logic [63:0] numerator;
  logic [63:0] quotient;
  if (weight == 16'h0)
    return 16'h0;
  numerator = {27'h0, sum, 5'h0} + {48'h0, weight};
  quotient = numerator / {47'h0, weight, 1'b0};
  return quotient > 64'd65535 ? 16'hffff : quotient[15:0];
endfunction

// last frame ended: queue the tile and empty the planes
function automatic void model_close_stack();
  for (int row = 0; row < SIDE; row++) begin
    for (int beat = 0; beat < SIDE / 2; beat++) begin
      expect_t due;
      int even;
      even = row * SIDE + 2 * beat;
      due.beat = {row == SIDE - 1 && beat == SIDE / 2 - 1,
                  drain_value(plane_sum[even + 1], plane_weight[even + 1]),
                  drain_value(plane_sum[even], plane_weight[even])};
      due.other = {due.beat[32], drain_value(other_sum[even + 1], other_weight[even + 1]),
                   drain_value(other_sum[even], other_weight[even])};
      due.has_other = other_active;
      due.gapless = 1'b1;
      expect_q.push_back(due);
    end
  end
  planes_clear();
  stack_open = 1'b0;
  stacks_closed++;
  last_close_cycle = cycle;
  tready_low(1, DRAIN_CYCLES, "the drain");
endfunction

// count of tile entries with a nonzero weight, to confirm a case reaches the tile
function automatic int model_touched();
  int count;
  count = 0;
  for (int index = 0; index < PIXELS; index++)
    if (plane_weight[index] != 16'h0)
      count++;
  return count;
endfunction
