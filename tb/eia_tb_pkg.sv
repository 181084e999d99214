// EIA testbench stimulus

package eia_tb_pkg;

  import eia_model_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // Xorshift generator, so that runs repeat on any simulator
  class eia_random;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // Approximate a unit normal by a sum of four uniforms
    function real normal();
      real sum;
      sum = 0.0;
      for (int i = 0; i < 4; i++)
        sum += uniform() - 0.5;
      return sum * 1.7320508;
    endfunction
  endclass

  // Multipath channel, each tap a delay in bins and a complex gain
  class eia_channel;
    real delay[$];
    real gain_re[$];
    real gain_im[$];
    int version;

    function void clear();
      delay.delete();
      gain_re.delete();
      gain_im.delete();
      version++;
    endfunction

    function void add(real delay_bins, real re, real im);
      delay.push_back(delay_bins);
      gain_re.push_back(re);
      gain_im.push_back(im);
      version++;
    endfunction

    // Frequency response at a carrier, for a pilot spacing of dx carriers
    function void at(int carrier, int dx, output real re, output real im);
      real angle;
      re = 0.0;
      im = 0.0;
      foreach (delay[t]) begin
        angle = -2.0 * PI * real'(carrier) * delay[t] / (real'(dx) * 1024.0);
        re += gain_re[t] * $cos(angle) - gain_im[t] * $sin(angle);
        im += gain_re[t] * $sin(angle) + gain_im[t] * $cos(angle);
      end
    endfunction
  endclass

  // Windowed history from the cycle of the pilot write that made it
  class eia_history_state;
    longint cycle;
    int windowed_i[];
    int windowed_q[];
  endclass

  // Cell values for a configuration and channel
  class eia_stimulus;
    eia_channel channel;
    eia_random random;
    real amplitude;
    real noise;
    real outlier_rate;
    real chan_re[6913];
    real chan_im[6913];
    int pilot_i[6913];
    int pilot_q[6913];
    int prepared_dx;
    int prepared_boost;
    int prepared_kmax;
    int prepared_version;

    function new(int unsigned seed);
      channel = new();
      random = new(seed);
      amplitude = 500.0;
      noise = 0.0;
      outlier_rate = 0.0;
      prepared_version = -1;
    endfunction

    function int clamp12(real value);
      longint rounded;
      rounded = round_away(value);
      if (rounded > 2047)
        return 2047;
      if (rounded < -2048)
        return -2048;
      return int'(rounded);
    endfunction

    // Boosted pilot amplitude of the pattern
    function real pilot_boost(int boost);
      if (boost == 3072)
        return 4.0 / 3.0;
      if (boost == 2341)
        return 7.0 / 4.0;
      return 7.0 / 3.0;
    endfunction

    // Keep a pilot off the rounding tie, so that both signs strip to one value
    function int pilot_axis(real value, int boost);
      int level;
      int remainder;
      level = clamp12(value);
      if (level < -2047)
        level = -2047;
      remainder = ((level * boost) % 256 + 256) % 256;
      if (remainder == 128)
        level = (level > 0) ? level - 1 : level + 1;
      return level;
    endfunction

    function void prepare(eia_derived_t d);
      real boost;
      if (prepared_dx == d.dx && prepared_boost == d.boost && prepared_kmax == d.k_max &&
          prepared_version == channel.version)
        return;
      boost = pilot_boost(d.boost);
      for (int k = 0; k <= d.k_max; k++) begin
        channel.at(k, d.dx, chan_re[k], chan_im[k]);
        pilot_i[k] = pilot_axis(boost * amplitude * chan_re[k], d.boost);
        pilot_q[k] = pilot_axis(boost * amplitude * chan_im[k], d.boost);
      end
      prepared_dx = d.dx;
      prepared_boost = d.boost;
      prepared_kmax = d.k_max;
      prepared_version = channel.version;
    endfunction

    function void pilot_cell(int carrier, bit sign, output int value_i, output int value_q);
      value_i = sign ? -pilot_i[carrier] : pilot_i[carrier];
      value_q = sign ? -pilot_q[carrier] : pilot_q[carrier];
    endfunction

    // Random constellation point through the channel, plus noise
    function void data_cell(int carrier, int qam, output int value_i, output int value_q);
      int levels;
      real scale;
      real x_i;
      real x_q;
      levels = 2 << qam;
      scale = 1.0 / $sqrt(2.0 * real'(levels * levels - 1) / 3.0);
      x_i = real'(2 * below_levels(levels) - (levels - 1)) * scale;
      x_q = real'(2 * below_levels(levels) - (levels - 1)) * scale;
      value_i = clamp12(amplitude * (chan_re[carrier] * x_i - chan_im[carrier] * x_q) + noise * random.normal());
      value_q = clamp12(amplitude * (chan_re[carrier] * x_q + chan_im[carrier] * x_i) + noise * random.normal());
      if (outlier_rate > 0.0 && random.uniform() < outlier_rate) begin
        value_i = (random.below(2) == 0) ? 2047 : -2048;
        value_q = (random.below(2) == 0) ? 2047 : -2048;
      end
    endfunction

    function int below_levels(int levels);
      return random.below(levels);
    endfunction
  endclass

endpackage
