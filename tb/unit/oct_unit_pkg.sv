package oct_unit_pkg;

  // The rules live in a class, because Verilator compiles class methods as functions of their own, where it would
  // copy a package function into every caller.
  class geometry;

    // KEY GEOMETRY
    static function automatic int axis_of(input int code, input int axis, input int bits);
      int value;
      value = 0;
      for (int i = 0; i < bits; i++)
        value = value | (((code >> (3 * i + axis)) & 1) << i);
      return value;
    endfunction

    static function automatic int morton(input int x, input int y, input int z, input int bits);
      int code;
      code = 0;
      for (int i = 0; i < bits; i++)
        code = code | (((x >> i) & 1) << (3 * i)) | (((y >> i) & 1) << (3 * i + 1)) | (((z >> i) & 1) << (3 * i + 2));
      return code;
    endfunction

    static function automatic int key_of(input int x, input int y, input int z);
      return morton(x, y, z, 5);
    endfunction

    // WINDOWS
    static function automatic bit window_holds(input int keys[$], input int code);
      int wx;
      int wy;
      int wz;
      wx = axis_of(code, 0, 3);
      wy = axis_of(code, 1, 3);
      wz = axis_of(code, 2, 3);
      if (wx > 6 || wy > 6 || wz > 6)
        return 0;
      foreach (keys[k]) begin
        int x;
        int y;
        int z;
        x = axis_of(keys[k], 0, 5);
        y = axis_of(keys[k], 1, 5);
        z = axis_of(keys[k], 2, 5);
        if (x >= 4 * wx && x <= 4 * wx + 7 && y >= 4 * wy && y <= 4 * wy + 7 && z >= 4 * wz && z <= 4 * wz + 7)
          return 1;
      end
      return 0;
    endfunction

    static function automatic void occupied_windows(input int keys[$], ref int codes[$]);
      codes.delete();
      for (int code = 0; code < 512; code++)
        if (window_holds(keys, code))
          codes.push_back(code);
    endfunction

    // Block voxel (a, b, c) of window w is voxel (4wx + 1 + a, 4wy + 1 + b, 4wz + 1 + c).
    static function automatic logic [215:0] block_of(input int keys[$], input int code);
      logic [215:0] block;
      int wx;
      int wy;
      int wz;
      block = '0;
      wx = axis_of(code, 0, 3);
      wy = axis_of(code, 1, 3);
      wz = axis_of(code, 2, 3);
      foreach (keys[k]) begin
        int a;
        int b;
        int c;
        a = axis_of(keys[k], 0, 5) - 4 * wx - 1;
        b = axis_of(keys[k], 1, 5) - 4 * wy - 1;
        c = axis_of(keys[k], 2, 5) - 4 * wz - 1;
        if (a >= 0 && a < 6 && b >= 0 && b < 6 && c >= 0 && c < 6)
          block[a + 6 * b + 36 * c] = 1'b1;
      end
      return block;
    endfunction

    // RECORDS
    static function automatic logic [47:0] marker_of(input int tag, input bit error);
      logic [47:0] record;
      record = '0;
      record[47] = 1'b1;
      record[46] = 1'b1;
      record[45] = 1'b1;
      record[44] = error;
      record[43:42] = 2'(tag);
      return record;
    endfunction

    static function automatic logic [47:0] site_of(input int site, input logic [26:0] mask, input int tag);
      logic [47:0] record;
      record = '0;
      record[47] = 1'b1;
      record[43:42] = 2'(tag);
      record[41:15] = mask;
      record[14:0] = 15'(site);
      return record;
    endfunction

    // Mask bit 9(dz+1) + 3(dy+1) + (dx+1) is the voxel at offset d from the centre.
    static function automatic logic [26:0] mask_around(ref bit active[int], input int x, input int y, input int z);
      logic [26:0] mask;
      mask = '0;
      for (int dz = -1; dz <= 1; dz++)
        for (int dy = -1; dy <= 1; dy++)
          for (int dx = -1; dx <= 1; dx++) begin
            int nx;
            int ny;
            int nz;
            nx = x + dx;
            ny = y + dy;
            nz = z + dz;
            if (nx >= 0 && nx < 32 && ny >= 0 && ny < 32 && nz >= 0 && nz < 32 && active.exists(key_of(nx, ny, nz)))
              mask[9 * (dz + 1) + 3 * (dy + 1) + (dx + 1)] = 1'b1;
          end
      return mask;
    endfunction

    // Window code, then lane, then child
    static function automatic longint voxel_order(input int x, input int y, input int z);
      int wx;
      int wy;
      int wz;
      int lane;
      wx = (x - 2) / 4;
      wy = (y - 2) / 4;
      wz = (z - 2) / 4;
      lane = ((x >> 1) - (2 * wx + 1)) + 2 * ((y >> 1) - (2 * wy + 1)) + 4 * ((z >> 1) - (2 * wz + 1));
      return longint'(morton(wx, wy, wz, 3)) * 64 + lane * 8 + (key_of(x, y, z) & 7);
    endfunction

    static function automatic bit in_core(input int x, input int y, input int z);
      return x >= 2 && x <= 29 && y >= 2 && y <= 29 && z >= 2 && z <= 29;
    endfunction

    // Mode 0 submanifold, 1 stride-2, 2 dilating. A bad brick or mode 3 gives its error marker alone.
    static function automatic void records_of(input int keys[$], input int mode, input int tag, input bit bad, ref logic [47:0] records[$]);
      bit active[int];
      longint ordered[$];
      bit seen[int];
      records.delete();
      if (bad || mode == 3) begin
        records.push_back(marker_of(tag, 1'b1));
        return;
      end
      foreach (keys[k])
        active[keys[k]] = 1'b1;
      foreach (keys[k]) begin
        int x;
        int y;
        int z;
        x = axis_of(keys[k], 0, 5);
        y = axis_of(keys[k], 1, 5);
        z = axis_of(keys[k], 2, 5);
        if (mode == 0) begin
          if (in_core(x, y, z))
            ordered.push_back((voxel_order(x, y, z) << 48) | longint'(site_of(keys[k], mask_around(active, x, y, z), tag)));
        end else if (mode == 2) begin
          for (int dz = -1; dz <= 1; dz++)
            for (int dy = -1; dy <= 1; dy++)
              for (int dx = -1; dx <= 1; dx++)
                if (in_core(x + dx, y + dy, z + dz) && !seen.exists(key_of(x + dx, y + dy, z + dz))) begin
                  seen[key_of(x + dx, y + dy, z + dz)] = 1'b1;
                  ordered.push_back((voxel_order(x + dx, y + dy, z + dz) << 48) |
                                    longint'(site_of(key_of(x + dx, y + dy, z + dz), mask_around(active, x + dx, y + dy, z + dz), tag)));
                end
        end else begin
          // Core parents P from 1 to 14 whose 3x3x3 around 2P holds this voxel.
          for (int pz = (z - 1 + 1) / 2; pz <= (z + 1) / 2; pz++)
            for (int py = (y - 1 + 1) / 2; py <= (y + 1) / 2; py++)
              for (int px = (x - 1 + 1) / 2; px <= (x + 1) / 2; px++)
                if (px >= 1 && px <= 14 && py >= 1 && py <= 14 && pz >= 1 && pz <= 14 && !seen.exists(morton(px, py, pz, 4))) begin
                  int wx;
                  int wy;
                  int wz;
                  int lane;
                  seen[morton(px, py, pz, 4)] = 1'b1;
                  wx = (px - 1) / 2;
                  wy = (py - 1) / 2;
                  wz = (pz - 1) / 2;
                  lane = (px - 2 * wx - 1) + 2 * (py - 2 * wy - 1) + 4 * (pz - 2 * wz - 1);
                  ordered.push_back(((longint'(morton(wx, wy, wz, 3)) * 64 + lane * 8) << 48) |
                                    longint'(site_of(morton(px, py, pz, 4), mask_around(active, 2 * px, 2 * py, 2 * pz), tag)));
                end
        end
      end
      ordered.sort();
      foreach (ordered[i])
        records.push_back(ordered[i][47:0]);
      records.push_back(marker_of(tag, 1'b0));
    endfunction

  endclass

  // SHORT NAMES
  function automatic int axis_of(input int code, input int axis, input int bits);
    return geometry::axis_of(code, axis, bits);
  endfunction

  function automatic int morton(input int x, input int y, input int z, input int bits);
    return geometry::morton(x, y, z, bits);
  endfunction

  function automatic int key_of(input int x, input int y, input int z);
    return geometry::key_of(x, y, z);
  endfunction

  function automatic bit window_holds(input int keys[$], input int code);
    return geometry::window_holds(keys, code);
  endfunction

  function automatic void occupied_windows(input int keys[$], ref int codes[$]);
    geometry::occupied_windows(keys, codes);
  endfunction

  function automatic logic [215:0] block_of(input int keys[$], input int code);
    return geometry::block_of(keys, code);
  endfunction

  function automatic void records_of(input int keys[$], input int mode, input int tag, input bit bad, ref logic [47:0] records[$]);
    geometry::records_of(keys, mode, tag, bad, records);
  endfunction

endpackage
