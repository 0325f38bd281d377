// Checks the reduction model against floating point and against the properties of a reduced basis.
module reduce_model_tb;
  import kbd_pkg::*;
  import kbd_model_reduce_pkg::*;

  typedef struct {
    real re;
    real im;
  } rc_t;

  localparam int RANDOM_CHANNELS = 2000;
  localparam real DELTA = 0.75;
  localparam real UNIT_LIMIT = 4.0e-4;       // CORDIC unit vector, about 3 LSB
  localparam real NORM_LIMIT = 1.0e-3;       // CORDIC norm, relative
  localparam real RECIP_LIMIT = 2.5e-4;      // reciprocal, relative or 2 LSB
  localparam real SIZE_SLACK = 0.02;         // size reduction, in units of R(l,l)
  localparam real LOVASZ_SLACK = 0.01;       // Lovasz test, in units of R(k-1,k-1)^2
  localparam real FACTOR_LIMIT = 6.0e-3;     // G H' T - R, absolute (12 LSB of Q2.11)
  localparam real UNITARY_LIMIT = 5.0e-3;    // G G^H - I, absolute (5 LSB of Q1.10)
  localparam real R_LIMIT = 6.0e-3;          // fixed against float R, absolute, when T agrees

  // two channels that reach the 24-iteration cap, found by a search with the model
  localparam logic [383:0] CAP_H_1 = 384'he98fb3126550ffcee2f76186ec2f44f3258afecef1f2113b074ee4cb8ec5f2af29f61f7e0ffe47815f270850d0e4fe76;
  localparam logic [7:0] CAP_MOD_1 = 8'h24;
  localparam logic [383:0] CAP_H_2 = 384'h163edd8152430844af1e428e056028e4e10505b10d09500af8012a286b71d98e42dfffecec0ed52db4792d8ed4181d79;
  localparam logic [7:0] CAP_MOD_2 = 8'h65;

  longint unsigned rng_state;
  int failures;
  real factor_worst;
  real unitary_worst;

  // RANDOM NUMBERS
  function automatic longint unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic real uniform();
    return (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(6.283185307179586 * uniform());
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  // COMPLEX REAL ARITHMETIC
  function automatic rc_t rc(input real re, input real im);
    rc_t value;
    value.re = re;
    value.im = im;
    return value;
  endfunction

  function automatic rc_t rc_add(input rc_t a, input rc_t b);
    return rc(a.re + b.re, a.im + b.im);
  endfunction

  function automatic rc_t rc_sub(input rc_t a, input rc_t b);
    return rc(a.re - b.re, a.im - b.im);
  endfunction

  function automatic rc_t rc_mul(input rc_t a, input rc_t b);
    return rc(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
  endfunction

  function automatic rc_t rc_conj(input rc_t a);
    return rc(a.re, -a.im);
  endfunction

  function automatic rc_t rc_scale(input rc_t a, input real s);
    return rc(a.re * s, a.im * s);
  endfunction

  function automatic real rc_abs2(input rc_t a);
    return a.re * a.re + a.im * a.im;
  endfunction

  function automatic rc_t rc_div(input rc_t a, input rc_t b);
    return rc_scale(rc_mul(a, rc_conj(b)), 1.0 / rc_abs2(b));
  endfunction

  function automatic real abs_real(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic real fix_real(input longint value);
    return real'(value) / 8192.0;
  endfunction

  function automatic rc_t from_fix(input cplx_t value);
    return rc(fix_real(value.re), fix_real(value.im));
  endfunction

  function automatic real stream_scale(input logic [1:0] code);
    case (code)
      MOD_QAM16: return 1.0 / $sqrt(10.0);
      MOD_QAM64: return 1.0 / $sqrt(42.0);
      default: return 1.0 / $sqrt(2.0);
    endcase
  endfunction

  function automatic rc_t h_entry(input logic [383:0] h, input int r, input int c);
    logic [23:0] entry;
    entry = h[24*(4*r+c) +: 24];
    return rc(real'($signed(entry[11:0])) / 2048.0, real'($signed(entry[23:12])) / 2048.0);
  endfunction

  // FLOATING-POINT REDUCTION
  function automatic void float_reduce(input logic [383:0] h, input logic [7:0] modulation,
                                       output rc_t w [4][8], output int t_re [4][4],
                                       output int t_im [4][4]);
    int k;
    int count;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        w[r][c] = rc_scale(h_entry(h, r, c), stream_scale(modulation[2*c +: 2]));
        w[r][4+c] = rc((r == c) ? 1.0 : 0.0, 0.0);
        t_re[r][c] = (r == c) ? 1 : 0;
        t_im[r][c] = 0;
      end
    end

    // sorted QR
    for (int i = 0; i < 4; i++) begin
      int best;
      real best_norm;
      best = i;
      best_norm = 1.0e30;
      for (int j = i; j < 4; j++) begin
        real norm;
        norm = 0.0;
        for (int r = i; r < 4; r++) norm += rc_abs2(w[r][j]);
        if (norm < best_norm) begin
          best_norm = norm;
          best = j;
        end
      end
      for (int r = 0; r < 4; r++) begin
        rc_t held;
        int held_re;
        int held_im;
        held = w[r][i];
        w[r][i] = w[r][best];
        w[r][best] = held;
        held_re = t_re[r][i];
        held_im = t_im[r][i];
        t_re[r][i] = t_re[r][best];
        t_im[r][i] = t_im[r][best];
        t_re[r][best] = held_re;
        t_im[r][best] = held_im;
      end
      for (int r = i + 1; r < 4; r++) begin
        rc_t a;
        rc_t b;
        real radius;
        a = w[i][i];
        b = w[r][i];
        radius = $sqrt(rc_abs2(a) + rc_abs2(b));
        if (radius > 0.0) begin
          for (int j = 0; j < 8; j++) begin
            rc_t top;
            rc_t bottom;
            top = rc_scale(rc_add(rc_mul(rc_conj(a), w[i][j]), rc_mul(rc_conj(b), w[r][j])), 1.0 / radius);
            bottom = rc_scale(rc_sub(rc_mul(a, w[r][j]), rc_mul(b, w[i][j])), 1.0 / radius);
            w[i][j] = top;
            w[r][j] = bottom;
          end
        end
      end
      if (rc_abs2(w[i][i]) > 0.0) begin
        rc_t phase;
        phase = rc_scale(rc_conj(w[i][i]), 1.0 / $sqrt(rc_abs2(w[i][i])));
        for (int j = 0; j < 8; j++) w[i][j] = rc_mul(phase, w[i][j]);
      end
    end

    // complex LLL
    k = 1;
    count = 0;
    while (k <= 3 && count < MAX_ITERATIONS) begin
      count++;
      for (int l = k - 1; l >= 0; l--) begin
        if (w[l][l].re > 0.0) begin
          rc_t q;
          int mu_re;
          int mu_im;
          q = rc_div(w[l][k], w[l][l]);
          mu_re = $rtoi($floor(q.re + 0.5));
          mu_im = $rtoi($floor(q.im + 0.5));
          if (mu_re != 0 || mu_im != 0) begin
            for (int j = 0; j <= l; j++) w[j][k] = rc_sub(w[j][k], rc_mul(rc(mu_re, mu_im), w[j][l]));
            for (int j = 0; j < 4; j++) begin
              int new_re;
              new_re = t_re[j][k] - (mu_re * t_re[j][l] - mu_im * t_im[j][l]);
              t_im[j][k] = t_im[j][k] - (mu_re * t_im[j][l] + mu_im * t_re[j][l]);
              t_re[j][k] = new_re;
            end
          end
        end
      end
      if (DELTA * rc_abs2(w[k-1][k-1]) > rc_abs2(w[k-1][k]) + rc_abs2(w[k][k])) begin
        rc_t a;
        rc_t b;
        real radius;
        for (int r = 0; r < 4; r++) begin
          rc_t held;
          int held_re;
          int held_im;
          held = w[r][k-1];
          w[r][k-1] = w[r][k];
          w[r][k] = held;
          held_re = t_re[r][k-1];
          held_im = t_im[r][k-1];
          t_re[r][k-1] = t_re[r][k];
          t_im[r][k-1] = t_im[r][k];
          t_re[r][k] = held_re;
          t_im[r][k] = held_im;
        end
        a = w[k-1][k-1];
        b = w[k][k-1];
        radius = $sqrt(rc_abs2(a) + rc_abs2(b));
        for (int j = 0; j < 8; j++) begin
          rc_t top;
          rc_t bottom;
          top = rc_scale(rc_add(rc_mul(rc_conj(a), w[k-1][j]), rc_mul(rc_conj(b), w[k][j])), 1.0 / radius);
          bottom = rc_scale(rc_sub(rc_mul(b, w[k-1][j]), rc_mul(a, w[k][j])), 1.0 / radius);
          w[k-1][j] = top;
          w[k][j] = bottom;
        end
        w[k][k-1] = rc(0.0, 0.0);
        k = (k > 1) ? k - 1 : 1;
      end else begin
        k++;
      end
    end
  endfunction

  // CHANNELS
  function automatic logic [383:0] random_channel(input real sigma);
    logic [383:0] h;
    for (int e = 0; e < 16; e++) begin
      int re;
      int im;
      re = $rtoi($floor(gaussian() * sigma * 2048.0 + 0.5));
      im = $rtoi($floor(gaussian() * sigma * 2048.0 + 0.5));
      re = (re > 2047) ? 2047 : ((re < -2048) ? -2048 : re);
      im = (im > 2047) ? 2047 : ((im < -2048) ? -2048 : im);
      h[24*e +: 24] = {12'(im), 12'(re)};
    end
    return h;
  endfunction

  function automatic logic [7:0] random_modulation(input bit same);
    logic [1:0] code;
    logic [7:0] modulation;
    code = 2'(below(3));
    for (int s = 0; s < 4; s++) modulation[2*s +: 2] = same ? code : 2'(below(3));
    return modulation;
  endfunction

  // ARITHMETIC UNITS
  task automatic check_cordic();
    real worst_unit;
    real worst_norm;
    worst_unit = 0.0;
    worst_norm = 0.0;
    for (int n = 0; n < 20000; n++) begin
      longint v [3];
      longint norm;
      longint unit [3];
      real length;
      real gain;
      real scale;
      scale = (n % 4 == 0) ? 64.0 : ((n % 4 == 1) ? 1.0 : 0.05);
      for (int a = 0; a < 3; a++) v[a] = longint'($rtoi($floor(gaussian() * scale * 8192.0)));
      if (n % 2 == 0 && v[0] < 0) v[0] = -v[0];
      cordic(v[0], v[1], v[2], norm, unit[0], unit[1], unit[2]);
      length = $sqrt(real'(v[0]) ** 2 + real'(v[1]) ** 2 + real'(v[2]) ** 2);
      gain = 1.758399596277331;
      if (length > 800.0) begin
        real error;
        error = abs_real(real'(norm) - gain * length) / (gain * length);
        if (error > worst_norm) worst_norm = error;
        for (int a = 0; a < 3; a++) begin
          error = abs_real(fix_real(unit[a]) - real'(v[a]) / length);
          if (error > worst_unit) worst_unit = error;
        end
      end
    end
    begin
      longint norm;
      longint unit [3];
      cordic(0, 0, 0, norm, unit[0], unit[1], unit[2]);
      if (norm != 0) begin
        $display("FAIL cordic: zero vector gives norm %0d", norm);
        failures++;
      end
    end
    $display("FIGURE cordic_unit_error_worst %.2e", worst_unit);
    $display("FIGURE cordic_norm_error_worst %.2e", worst_norm);
    if (worst_unit > UNIT_LIMIT || worst_norm > NORM_LIMIT) begin
      $display("FAIL cordic: unit %.2e norm %.2e", worst_unit, worst_norm);
      failures++;
    end
  endtask

  task automatic check_recip();
    real worst;
    worst = 0.0;
    for (int n = 0; n < 20000; n++) begin
      longint x;
      longint y;
      real exact;
      real error;
      x = longint'(next_random() & 64'h1FF_FFFF) >>> below(25);
      y = recip(x);
      if (x == 0) begin
        if (y != 0) begin
          $display("FAIL recip: 1/0 gives %0d", y);
          failures++;
        end
      end else begin
        exact = 8192.0 * 8192.0 / real'(x);
        if (exact > real'(FIX_MAX)) exact = real'(FIX_MAX);
        error = abs_real(real'(y) - exact) / ((exact > 8192.0) ? exact : 8192.0);
        if (error > worst) worst = error;
      end
    end
    if (recip(-5) != 0) begin
      $display("FAIL recip: negative input");
      failures++;
    end
    $display("FIGURE recip_error_worst %.2e", worst);
    if (worst > RECIP_LIMIT) begin
      $display("FAIL recip: error %.2e", worst);
      failures++;
    end
  endtask

  // STRUCTURE OF ONE RESULT
  task automatic check_structure(input string name, input logic [383:0] h, input logic [7:0] modulation,
                                 input bit full_checks);
    cplx_t w [4][8];
    int t_re [4][4];
    int t_im [4][4];
    int iterations;
    int cycles;
    bit cap;
    bit stop;
    rc_t r_value [4][4];
    real largest;
    real factor_error;
    real unitary_error;
    longint det_re;
    longint det_im;
    reduce_basis(h, modulation, w, t_re, t_im, iterations, cycles, cap, stop);

    largest = 1.0e-3;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        r_value[r][c] = from_fix(w[r][c]);
        if ($sqrt(rc_abs2(r_value[r][c])) > largest) largest = $sqrt(rc_abs2(r_value[r][c]));
        if (c < r && (w[r][c].re != 0 || w[r][c].im != 0)) begin
          $display("FAIL %s: R(%0d,%0d) below the diagonal is not zero", name, r, c);
          failures++;
        end
        if (t_re[r][c] > 7 || t_re[r][c] < -7 || t_im[r][c] > 7 || t_im[r][c] < -7) begin
          $display("FAIL %s: T(%0d,%0d) out of range", name, r, c);
          failures++;
        end
      end
      if (w[r][r].im != 0 || w[r][r].re < 0) begin
        $display("FAIL %s: diagonal R(%0d,%0d) = %0d, %0d", name, r, r, w[r][r].re, w[r][r].im);
        failures++;
      end
    end

    // T unimodular: the determinant is a unit of the Gaussian integers
    gaussian_det(t_re, t_im, det_re, det_im);
    if (!((det_re * det_re + det_im * det_im) == 1)) begin
      $display("FAIL %s: det T = %0d, %0d", name, det_re, det_im);
      failures++;
    end

    // G H' T = R
    factor_error = 0.0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        rc_t sum;
        sum = rc(0.0, 0.0);
        for (int a = 0; a < 4; a++) begin
          for (int b = 0; b < 4; b++) begin
            rc_t scaled;
            scaled = rc_scale(h_entry(h, a, b), stream_scale(modulation[2*b +: 2]));
            sum = rc_add(sum, rc_mul(rc_mul(from_fix(w[r][4+a]), scaled), rc(t_re[b][c], t_im[b][c])));
          end
        end
        sum = rc_sub(sum, r_value[r][c]);
        if ($sqrt(rc_abs2(sum)) > factor_error) factor_error = $sqrt(rc_abs2(sum));
      end
    end
    if (factor_error > factor_worst) factor_worst = factor_error;
    if (factor_error > FACTOR_LIMIT) begin
      $display("FAIL %s: G H' T differs from R by %.3e", name, factor_error);
      failures++;
    end

    // G unitary
    unitary_error = 0.0;
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        rc_t sum;
        sum = rc((r == c) ? -1.0 : 0.0, 0.0);
        for (int a = 0; a < 4; a++) sum = rc_add(sum, rc_mul(from_fix(w[r][4+a]), rc_conj(from_fix(w[c][4+a]))));
        if ($sqrt(rc_abs2(sum)) > unitary_error) unitary_error = $sqrt(rc_abs2(sum));
      end
    end
    if (unitary_error > unitary_worst) unitary_worst = unitary_error;
    if (unitary_error > UNITARY_LIMIT) begin
      $display("FAIL %s: G G^H differs from I by %.3e", name, unitary_error);
      failures++;
    end

    // size and Lovasz reduction, for a reduction that ended normally
    if (full_checks && !cap && !stop) begin
      for (int k = 1; k < 4; k++) begin
        for (int l = 0; l < k; l++) begin
          if (r_value[l][l].re > 0.01) begin
            rc_t q;
            q = rc_div(r_value[l][k], r_value[l][l]);
            if (abs_real(q.re) > 0.5 + SIZE_SLACK || abs_real(q.im) > 0.5 + SIZE_SLACK) begin
              $display("FAIL %s: R(%0d,%0d) not size reduced (%.3f, %.3f)", name, l, k, q.re, q.im);
              failures++;
            end
          end
        end
        if (DELTA * rc_abs2(r_value[k-1][k-1]) >
            rc_abs2(r_value[k-1][k]) + rc_abs2(r_value[k][k]) + LOVASZ_SLACK * rc_abs2(r_value[k-1][k-1])) begin
          $display("FAIL %s: columns %0d and %0d not Lovasz reduced", name, k - 1, k);
          failures++;
        end
      end
    end
  endtask

  task automatic gaussian_det(input int t_re [4][4], input int t_im [4][4], output longint det_re,
                              output longint det_im);
    // Laplace expansion over the 24 permutations, exact in Gaussian integers
    int perm [4];
    det_re = 0;
    det_im = 0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 4; c++) begin
          for (int d = 0; d < 4; d++) begin
            if (a != b && a != c && a != d && b != c && b != d && c != d) begin
              longint p_re;
              longint p_im;
              int inversions;
              perm[0] = a;
              perm[1] = b;
              perm[2] = c;
              perm[3] = d;
              inversions = 0;
              for (int x = 0; x < 4; x++) begin
                for (int y = x + 1; y < 4; y++) begin
                  if (perm[x] > perm[y]) inversions++;
                end
              end
              p_re = 1;
              p_im = 0;
              for (int row = 0; row < 4; row++) begin
                longint n_re;
                n_re = p_re * t_re[row][perm[row]] - p_im * t_im[row][perm[row]];
                p_im = p_re * t_im[row][perm[row]] + p_im * t_re[row][perm[row]];
                p_re = n_re;
              end
              if (inversions % 2 == 1) begin
                p_re = -p_re;
                p_im = -p_im;
              end
              det_re += p_re;
              det_im += p_im;
            end
          end
        end
      end
    end
  endtask

  // COMPARISON WITH FLOATING POINT
  task automatic compare_random(input string name, input bit same_modulation, input real sigma,
                                input longint unsigned seed, output int channels, output int t_equal,
                                output real error_sum, output real error_worst, output real absolute_worst,
                                output int stops);
    rng_state = seed;
    channels = 0;
    t_equal = 0;
    error_sum = 0.0;
    error_worst = 0.0;
    absolute_worst = 0.0;
    stops = 0;
    for (int n = 0; n < RANDOM_CHANNELS; n++) begin
      logic [383:0] h;
      logic [7:0] modulation;
      cplx_t w [4][8];
      int t_re [4][4];
      int t_im [4][4];
      rc_t f_w [4][8];
      int f_re [4][4];
      int f_im [4][4];
      int iterations;
      int cycles;
      bit cap;
      bit stop;
      bit same;
      h = random_channel(sigma);
      modulation = random_modulation(same_modulation);
      reduce_basis(h, modulation, w, t_re, t_im, iterations, cycles, cap, stop);
      float_reduce(h, modulation, f_w, f_re, f_im);
      check_structure(name, h, modulation, 1'b1);
      channels++;
      if (stop) stops++;
      same = 1'b1;
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          if (t_re[r][c] != f_re[r][c] || t_im[r][c] != f_im[r][c]) same = 1'b0;
        end
      end
      if (same) begin
        real largest;
        real worst;
        largest = 0.0;
        worst = 0.0;
        t_equal++;
        for (int r = 0; r < 4; r++) begin
          for (int c = r; c < 4; c++) begin
            if ($sqrt(rc_abs2(f_w[r][c])) > largest) largest = $sqrt(rc_abs2(f_w[r][c]));
          end
        end
        for (int r = 0; r < 4; r++) begin
          for (int c = r; c < 4; c++) begin
            real e;
            e = $sqrt(rc_abs2(rc_sub(from_fix(w[r][c]), f_w[r][c])));
            if (e > absolute_worst) absolute_worst = e;
            if (e / largest > worst) worst = e / largest;
          end
        end
        error_sum += worst;
        if (worst > error_worst) error_worst = worst;
      end
    end
  endtask

  // LIMIT CASES
  task automatic check_limits();
    logic [383:0] h;
    logic [767:0] word;
    int iterations;
    int cycles;
    logic [7:0] modulations [3];
    word = reduce_group(CAP_H_1, CAP_MOD_1, 8'h00, iterations, cycles);
    if (!word[3*AXIS_W + TAG_HALF_LSB + TAGA_CAP] || iterations != MAX_ITERATIONS) begin
      $display("FAIL iteration cap: flag %0b after %0d iterations", word[3*AXIS_W + TAG_HALF_LSB + TAGA_CAP], iterations);
      failures++;
    end
    check_structure("iteration cap", CAP_H_1, CAP_MOD_1, 1'b0);
    word = reduce_group(CAP_H_2, CAP_MOD_2, 8'h00, iterations, cycles);
    if (!word[3*AXIS_W + TAG_HALF_LSB + TAGA_CAP] || iterations != MAX_ITERATIONS) begin
      $display("FAIL iteration cap: flag %0b after %0d iterations", word[3*AXIS_W + TAG_HALF_LSB + TAGA_CAP], iterations);
      failures++;
    end
    check_structure("iteration cap", CAP_H_2, CAP_MOD_2, 1'b0);
    modulations[0] = 8'h00;
    modulations[1] = 8'hAA;
    modulations[2] = 8'hE4;
    for (int m = 0; m < 3; m++) begin
      h = '0;
      check_structure("zero H", h, modulations[m], 1'b0);
      rng_state = 64'd77 + m;
      h = random_channel(0.35);
      for (int r = 0; r < 4; r++) h[24*(4*r+2) +: 24] = '0;
      check_structure("zero column", h, modulations[m], 1'b0);
      h = random_channel(0.35);
      for (int r = 0; r < 4; r++) h[24*(4*r+3) +: 24] = h[24*(4*r+1) +: 24];
      check_structure("equal columns", h, modulations[m], 1'b0);
      for (int e = 0; e < 16; e++) h[24*e +: 24] = {12'h7FF, 12'h7FF};
      check_structure("largest entries", h, modulations[m], 1'b0);
      for (int e = 0; e < 16; e++) h[24*e +: 24] = {12'h800, 12'h800};
      check_structure("smallest entries", h, modulations[m], 1'b0);
      h = '0;
      for (int r = 0; r < 4; r++) h[24*(4*r+r) +: 24] = {12'h000, 12'h7FF};
      check_structure("identity", h, modulations[m], 1'b1);
      word = reduce_group(h, modulations[m], 8'h5A, iterations, cycles);
      if (word[3*AXIS_W + TAG_HALF_LSB + TAGA_MOD +: 8] != modulations[m] ||
          word[4*AXIS_W + TAG_HALF_LSB + TAGB_SCALE +: 8] != 8'h5A) begin
        $display("FAIL identity: tag fields");
        failures++;
      end
      h = '0;
      for (int r = 0; r < 4; r++) h[24*(4*r+r) +: 24] = {12'h000, 12'h001};
      check_structure("tiny diagonal", h, modulations[m], 1'b1);
    end
  endtask

  initial begin
    int channels;
    int t_equal;
    int stops;
    real error_sum;
    real error_worst;
    real absolute_worst;
    int total_channels;
    int total_equal;
    failures = 0;
    factor_worst = 0.0;
    unitary_worst = 0.0;
    rng_state = 64'h9E3779B97F4A7C15;
    check_cordic();
    check_recip();
    check_limits();

    compare_random("same modulation", 1'b1, 0.35, 64'd1, channels, t_equal, error_sum, error_worst,
                   absolute_worst, stops);
    $display("FIGURE same_modulation channels %0d t_equal %.1f%% r_relative_error_mean %.2e worst %.2e r_absolute_error_worst %.2e t_bound_stops %0d",
             channels, 100.0 * t_equal / channels, error_sum / t_equal, error_worst, absolute_worst, stops);
    if (absolute_worst > R_LIMIT || t_equal < channels * 9 / 10) begin
      $display("FAIL same modulation: R error or share of equal T");
      failures++;
    end
    total_channels = channels;
    total_equal = t_equal;

    compare_random("mixed modulation", 1'b0, 0.35, 64'd2, channels, t_equal, error_sum, error_worst,
                   absolute_worst, stops);
    $display("FIGURE mixed_modulation channels %0d t_equal %.1f%% r_relative_error_mean %.2e worst %.2e r_absolute_error_worst %.2e t_bound_stops %0d",
             channels, 100.0 * t_equal / channels, error_sum / t_equal, error_worst, absolute_worst, stops);
    if (absolute_worst > R_LIMIT) begin
      $display("FAIL mixed modulation: R error");
      failures++;
    end
    $display("FIGURE factor_error_worst %.2e unitary_error_worst %.2e", factor_worst, unitary_worst);
    total_channels += channels;
    total_equal += t_equal;

    if (failures == 0) $display("PASS reduce_model_tb: %0d channels, T equal to float in %0d", total_channels, total_equal);
    else $display("FAIL reduce_model_tb: %0d failures", failures);
    $finish;
  end

endmodule
