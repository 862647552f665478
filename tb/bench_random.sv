// Testbench random numbers

package bench_random_pkg;

  // xorshift64*, so that every simulator draws the same sequence
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned next32();
      return int'(next64() >> 32);
    endfunction

    // Uniform integer in [low, high]
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'((next64() >> 16) % span));
    endfunction

    // Uniform real in [low, high)
    function real uniform(real low, real high);
      return low + (high - low) * (real'(next64() >> 11) / 9007199254740992.0);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

endpackage
