package jesd_link_pkg;

  import jesd_code_pkg::*;

  typedef struct {
    int did;
    int bid;
    int lid;
    int scrambling;
    int lanes;
    int octets;
    int frames;
    int converters;
    int control_bits;
    int resolution;
    int total_bits;
    int subclass;
    int version;
    int samples;
    int high_density;
    int control_words;
  } link_config_t;

  typedef struct {
    bit control;
    byte unsigned octet;
  } character_t;

  // JESD204B FCHK is the sum of the field values, not of the octets
  function automatic byte unsigned config_checksum(input link_config_t c);
    int sum = c.did + c.bid + c.lid + c.scrambling + (c.lanes - 1) + (c.octets - 1) + (c.frames - 1)
            + (c.converters - 1) + c.control_bits + (c.resolution - 1) + c.subclass + (c.total_bits - 1)
            + c.version + (c.samples - 1) + c.high_density + c.control_words;
    return byte'(sum % 256);
  endfunction

  function automatic void config_octets(input link_config_t c, output byte unsigned octets [14]);
    octets[0] = byte'(c.did);
    octets[1] = byte'(c.bid & 15);
    octets[2] = byte'(c.lid & 31);
    octets[3] = byte'(((c.scrambling & 1) << 7) | ((c.lanes - 1) & 31));
    octets[4] = byte'(c.octets - 1);
    octets[5] = byte'((c.frames - 1) & 31);
    octets[6] = byte'(c.converters - 1);
    octets[7] = byte'(((c.control_bits & 3) << 6) | ((c.resolution - 1) & 31));
    octets[8] = byte'(((c.subclass & 7) << 5) | ((c.total_bits - 1) & 31));
    octets[9] = byte'(((c.version & 7) << 5) | ((c.samples - 1) & 31));
    octets[10] = byte'(((c.high_density & 1) << 7) | (c.control_words & 31));
    octets[11] = 8'h00;
    octets[12] = 8'h00;
    octets[13] = config_checksum(c);
  endfunction

  function automatic link_config_t output_link_config(input int did, input int lid, input int frames);
    link_config_t c;
    c.did = did;
    c.bid = 0;
    c.lid = lid;
    c.scrambling = 0;
    c.lanes = 4;
    c.octets = 1;
    c.frames = frames;
    c.converters = 4;
    c.control_bits = 0;
    c.resolution = 16;
    c.total_bits = 16;
    c.subclass = 1;
    c.version = 1;
    c.samples = 1;
    c.high_density = 0;
    c.control_words = 0;
    return c;
  endfunction

  function automatic link_config_t converter_link_config(input int did, input int lid, input int frames);
    link_config_t c = output_link_config(did, lid, frames);
    c.lanes = 2;
    c.converters = 1;
    c.high_density = 1;
    return c;
  endfunction

  // character of the four-multiframe ILAS at multiframe and frame (F = 1)
  function automatic character_t ilas_character(input byte unsigned octets [14], input int frames,
                                                input int multiframe, input int frame);
    character_t ch;
    ch.control = 0;
    ch.octet = byte'(frame);
    if (frame == 0) begin
      ch.control = 1;
      ch.octet = K28_0;
    end else if (frame == frames - 1) begin
      ch.control = 1;
      ch.octet = K28_3;
    end else if (multiframe == 1 && frame == 1) begin
      ch.control = 1;
      ch.octet = K28_4;
    end else if (multiframe == 1 && frame >= 2 && frame < 16) begin
      ch.octet = octets[frame - 2];
    end
    return ch;
  endfunction

  // alignment character insertion for F = 1 without scrambling, with previous < 0 where no data frame
  // precedes. An octet that repeats the previous frame's becomes /A/ at the end of a multiframe, and /F/
  // elsewhere only where the previous frame sent no alignment character.
  function automatic character_t align_insert(input byte unsigned octet, input int previous,
                                              input bit previous_aligned, input int position,
                                              input int frames);
    character_t ch;
    ch.control = 0;
    ch.octet = octet;
    if (previous >= 0 && int'(octet) == previous) begin
      if (position == frames - 1) begin
        ch.control = 1;
        ch.octet = K28_3;
      end else if (!previous_aligned) begin
        ch.control = 1;
        ch.octet = K28_7;
      end
    end
    return ch;
  endfunction

  function automatic bit align_restore(input character_t ch, input int previous, output byte unsigned octet);
    octet = ch.octet;
    if (ch.control && (ch.octet == K28_3 || ch.octet == K28_7)) begin
      if (previous < 0) return 0;
      octet = byte'(previous);
    end
    return 1;
  endfunction

  // A receive link leaves reset at this rising edge of its clock after rst_n rises. The nibble captured at
  // that edge is ignored, and the one captured at the falling edge that follows is the first that it takes.
  localparam int RX_RELEASE_EDGE = 2;

  // what an upset leaves at the registers and links, with IRQ_STATUS as a bit mask
  typedef enum {
    UPSET_MULTIFRAME,
    UPSET_PARITY,
    UPSET_RX_MAP,
    UPSET_TX_MAP,
    UPSET_FIFO_LEVEL
  } upset_t;

  typedef struct {
    int irq_status;
    bit resync;
    bit restart;
  } upset_effect_t;

  function automatic upset_effect_t upset_effect(input upset_t upset);
    upset_effect_t e;
    e.irq_status = upset == UPSET_FIFO_LEVEL ? 8'h80 : 8'h20;
    e.resync = upset == UPSET_MULTIFRAME || upset == UPSET_RX_MAP;
    e.restart = upset == UPSET_TX_MAP || upset == UPSET_FIFO_LEVEL;
    return e;
  endfunction

  // a map register holds the source lanes of two logical lanes
  function automatic int map_source(input int map_value, input int slot);
    return (map_value >> (2 * slot)) & 3;
  endfunction

  function automatic int map_value(input int source0, input int source1);
    return (source0 & 3) | ((source1 & 3) << 2);
  endfunction

  typedef struct {
    int map_value;
    bit remapped;
    bit spare_unavailable;
    bit resync;
  } remap_t;

  // remap choice of one link at an LMFC boundary, with lane 2 as the spare
  function automatic remap_t remap_choice(input int map_value_in, input bit failed [3]);
    remap_t r;
    int spare = 2;
    r.map_value = map_value_in;
    r.remapped = 0;
    r.spare_unavailable = 0;
    r.resync = 0;
    for (int slot = 0; slot < 2; slot++) begin
      if (failed[map_source(map_value_in, slot)]) begin
        r.resync = 1;
        if (map_source(map_value_in, 0) != spare && map_source(map_value_in, 1) != spare && !failed[spare]) begin
          r.remapped = 1;
          r.map_value = slot == 0 ? map_value(spare, map_source(map_value_in, 1))
                                  : map_value(map_source(map_value_in, 0), spare);
        end else begin
          r.spare_unavailable = 1;
        end
        break;
      end
    end
    return r;
  endfunction

  typedef struct {
    int logical [5];
    int active_value;
    bit spare_unavailable;
  } tx_map_t;

  // logical lane of each transmit lane, -1 where it sends K28.5
  function automatic tx_map_t tx_map(input int fault);
    tx_map_t t;
    int on_spare = 4;
    t.spare_unavailable = 0;
    for (int lane = 0; lane < 4; lane++) t.logical[lane] = fault[lane] ? -1 : lane;
    t.logical[4] = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (fault[lane]) begin
        if (on_spare == 4) begin
          on_spare = lane;
          t.logical[4] = lane;
        end else begin
          t.spare_unavailable = 1;
        end
      end
    end
    t.active_value = ((fault & 15) << 4) | on_spare;
    return t;
  endfunction

  // windowed error counts of one lane
  class link_monitor_model;
    int window_length;
    int threshold;
    int position;
    int disparity_count;
    int nit_count;
    int last_disparity;
    int last_nit;
    bit failed;

    function new(input int window_register, input int threshold_register);
      window_length = (window_register + 1) * 64;
      threshold = threshold_register;
      position = 0;
      disparity_count = 0;
      nit_count = 0;
      last_disparity = 0;
      last_nit = 0;
      failed = 0;
    endfunction

    function void add_character(input bit disparity_error, input bit not_in_table);
      if (disparity_error && disparity_count < 255) disparity_count++;
      if (not_in_table && nit_count < 255) nit_count++;
      if (disparity_count > threshold || nit_count > threshold) failed = 1;
      position++;
      if (position == window_length) begin
        last_disparity = disparity_count;
        last_nit = nit_count;
        disparity_count = 0;
        nit_count = 0;
        position = 0;
      end
    endfunction
  endclass

endpackage
