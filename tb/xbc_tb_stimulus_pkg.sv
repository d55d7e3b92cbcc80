// ======================================================================
// xbc_tb_stimulus_pkg.sv
// Beam signals with leakage and carrier offset
// ======================================================================

package xbc_tb_stimulus_pkg;

  import xbc_model_pkg::LANES;
  import xbc_model_pkg::BEAMS;
  import xbc_model_pkg::CONTEXTS;
  import xbc_model_pkg::TAPS;

  localparam real TWO_PI = 6.283185307179586;

  // ====================================================================
  // Generator with the same sequence in every simulator
  // ====================================================================

  class xbc_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int count);
      return int'(next() % longint'(count));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

  endclass

  // ====================================================================
  // One carrier on one beam: T/2 samples, rotated
  // ====================================================================

  class xbc_carrier;

    bit        psk8;
    real       amplitude;
    real       offset;
    real       phase;
    xbc_random source;
    real       symbol_i[$];
    real       symbol_q[$];
    real       clean_i[$];
    real       clean_q[$];

    function new(longint unsigned seed, bit is_psk8, real turns_per_sample, real start_phase);
      source    = new(seed);
      psk8      = is_psk8;
      amplitude = 256.0;
      offset    = turns_per_sample;
      phase     = start_phase;
    endfunction

    function void add_symbol();
      real angle;
      if (psk8)
        angle = TWO_PI * source.below(8) / 8.0;
      else
        angle = TWO_PI * (source.below(4) + 0.5) / 4.0;
      symbol_i.push_back(amplitude * $cos(angle));
      symbol_q.push_back(amplitude * $sin(angle));
    endfunction

    function void extend(int index);
      while (clean_i.size() <= index) begin
        int  n;
        real base_i;
        real base_q;
        real angle;
        n = clean_i.size();
        while (symbol_i.size() <= n / 2 + 1)
          add_symbol();
        if (n % 2 == 0) begin
          base_i = symbol_i[n / 2];
          base_q = symbol_q[n / 2];
        end
        else begin
          base_i = 0.5 * (symbol_i[n / 2] + symbol_i[n / 2 + 1]);
          base_q = 0.5 * (symbol_q[n / 2] + symbol_q[n / 2 + 1]);
        end
        angle = TWO_PI * (phase + offset * n);
        clean_i.push_back(base_i * $cos(angle) - base_q * $sin(angle));
        clean_q.push_back(base_i * $sin(angle) + base_q * $cos(angle));
      end
    endfunction

    function void value(int index, output real value_i, output real value_q);
      if (index < 0) begin
        value_i = 0.0;
        value_q = 0.0;
        return;
      end
      extend(index);
      value_i = clean_i[index];
      value_q = clean_q[index];
    endfunction

  endclass

  // ====================================================================
  // Contexts on six beams, with leakage into the four own beams
  // ====================================================================

  class xbc_scene;

    xbc_random  source;
    xbc_carrier carriers [CONTEXTS][BEAMS];
    bit         defined  [CONTEXTS];
    real        leak_i   [CONTEXTS][LANES][2][TAPS];
    real        leak_q   [CONTEXTS][LANES][2][TAPS];
    int         neighbor [LANES][2];
    real        noise;

    function new(longint unsigned seed);
      source = new(seed);
      noise  = 1.0;
      foreach (defined[c])
        defined[c] = 0;
      foreach (neighbor[l, e])
        neighbor[l][e] = -1;
    endfunction

    // leakage follows the lanes' neighbor selection
    function void set_neighbors(int lane, int first, int second);
      neighbor[lane][0] = first;
      neighbor[lane][1] = second;
    endfunction

    // one beam's carrier in another modulation
    function void set_modulation(int context_id, int beam, bit psk8, real offset);
      carriers[context_id][beam] = new(source.next(), psk8, offset, source.uniform());
    endfunction

    // a carrier near the port's full scale
    function void set_amplitude(int context_id, real amplitude);
      for (int b = 0; b < BEAMS; b++)
        carriers[context_id][b].amplitude = amplitude;
    endfunction

    function void add_context(int context_id, bit psk8, real offset, real leak);
      defined[context_id] = 1;
      for (int b = 0; b < BEAMS; b++) begin
        real beam_offset;
        beam_offset = offset * (1.0 + 0.25 * b);
        carriers[context_id][b] = new(source.next(), psk8, beam_offset, source.uniform());
      end
      for (int l = 0; l < LANES; l++)
        for (int e = 0; e < 2; e++)
          for (int k = 0; k < TAPS; k++) begin
            real size;
            real angle;
            size  = leak * (0.5 + 0.5 * source.uniform()) / (1.0 + 1.5 * (k > 3 ? k - 3 : 3 - k) * (k > 3 ? k - 3 : 3 - k));
            angle = TWO_PI * source.uniform();
            leak_i[context_id][l][e][k] = size * $cos(angle);
            leak_q[context_id][l][e][k] = size * $sin(angle);
          end
    endfunction

    function int quantize(real value);
      int result;
      if (value >= 0.0)
        result = int'($floor(value + 0.5));
      else
        result = -int'($floor(-value + 0.5));
      if (result > 511)
        result = 511;
      if (result < -512)
        result = -512;
      return result;
    endfunction

    // sample n of a context on a beam, as the port carries it
    function bit [19:0] sample(int context_id, int beam, int index);
      real value_i;
      real value_q;
      int  out_i;
      int  out_q;
      if (!defined[context_id])
        add_context(context_id, context_id % 3 == 2, 0.0, 0.05);
      carriers[context_id][beam].value(index, value_i, value_q);
      if (beam < LANES)
        for (int e = 0; e < 2; e++)
          if (neighbor[beam][e] >= 0)
            for (int k = 0; k < TAPS; k++) begin
              real other_i;
              real other_q;
              carriers[context_id][neighbor[beam][e]].value(index + 3 - k, other_i, other_q);
              value_i += leak_i[context_id][beam][e][k] * other_i - leak_q[context_id][beam][e][k] * other_q;
              value_q += leak_i[context_id][beam][e][k] * other_q + leak_q[context_id][beam][e][k] * other_i;
            end
      value_i += noise * (2.0 * source.uniform() - 1.0);
      value_q += noise * (2.0 * source.uniform() - 1.0);
      out_i = quantize(value_i);
      out_q = quantize(value_q);
      return {out_q[9:0], out_i[9:0]};
    endfunction

  endclass

endpackage
