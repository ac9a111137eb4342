#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_scan  # noqa: E402

HOLDS = {"rst_n": "1'b1", "test_mode": "1'b1"}


def read_map(path):
    chains, inputs, outputs = [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["chain"]:
                chains.append((fields[2], fields[4], int(fields[6])))
            elif fields[:1] == ["inputs"]:
                inputs = fields[1:]
            elif fields[:1] == ["outputs"]:
                outputs = fields[1:]
    return chains, inputs, outputs


def main():
    parser = argparse.ArgumentParser(description='Apply capture patterns to the lane netlist in the four-state simulator')
    parser.add_argument("--lane", default=os.path.join(ROOT, "build/lane/final.v"))
    parser.add_argument("--patterns", default=os.path.join(ROOT, "build/atpg/lane"))
    parser.add_argument("--count", type=int, default=4, help="patterns from the start and as many from the end")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/atpg/pattern_sim"))
    parser.add_argument("--inject", type=int, default=0,
                        help="also inject this many detected input-pin faults, one run each, which must differ")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    ok = simulate(arguments, arguments.lane, arguments.out, None)
    if arguments.inject:
        import random
        rows = [line.split() for line in open(os.path.join(arguments.patterns, "faults.txt")) if not line.startswith("#")]
        candidates = [row for row in rows if row[2] == "DT" and not row[0].endswith(("/Y", "/X", "/Q", "/L_HI", "/GCLK"))]
        random.Random(arguments.seed).shuffle(candidates)
        text = open(arguments.lane).read()
        seen = 0
        for pin_name, value, klass, pattern in candidates:
            if seen == arguments.inject:
                break
            instance, _, pin = pin_name.rpartition("/")
            escaped = "\\" + instance + " " if not instance.isidentifier() else instance
            start = text.find(" " + escaped + " (") if instance.isidentifier() else text.find(" " + escaped + "(")
            if start < 0:
                continue
            end = text.find(");", start)
            body = text[start:end]
            import re
            changed, replaced = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}(1'b{value[2]})", body)
            if replaced != 1:
                continue
            faulty = os.path.join(arguments.out, "faulty_lane.v")
            with open(faulty, "w") as handle:
                handle.write(text[:start] + changed + text[end:])
            out = os.path.join(arguments.out, f"inject{seen}")
            os.makedirs(out, exist_ok=True)
            differ = not simulate(arguments, faulty, out, int(pattern), quiet=True)
            print(f"injected {pin_name} stuck-at {value[2]} (detected by pattern {pattern}): "
                  f"{'seen' if differ else 'NOT seen'}")
            ok = ok and differ
            seen += 1
    print("PATTERN SIM: " + ("pass" if ok else "FAIL"))
    return 0 if ok else 1


def simulate(arguments, netlist, out, only, quiet=False):
    """Runs the chosen patterns (or the one numbered only) on the netlist; True if nothing differs."""

    chains, inputs, outputs = read_map(os.path.join(arguments.patterns, "patterns.map"))
    lines = [line.split() for line in open(os.path.join(arguments.patterns, "patterns.txt")) if not line.startswith("#")]
    chosen = lines[:arguments.count] + lines[-arguments.count:] if len(lines) > 2 * arguments.count else lines
    if only is not None:
        chosen = [fields for fields in lines if int(fields[0]) == only]
    count = len(chains)
    longest = max(length for _, _, length in chains)
    load_mem, unload_mem, pi_mem, po_mem = [], [], [], []
    for fields in chosen:
        loads = fields[2:2 + count]
        pis = fields[3 + count]
        unloads = fields[5 + count:5 + 2 * count]
        pos = fields[6 + 2 * count]
        for cycle in range(longest):
            # The bit shifted in at this cycle ends at element longest-1-cycle of the
            # longest chain; shorter chains take padding first.
            row_in, row_out = "", ""
            for chain in range(count):
                length = len(loads[chain])
                element = longest - 1 - cycle
                row_in += loads[chain][element] if element < length else "0"
                # Unload: at shift cycle k, scan_out shows element length-1-k
                element_out = length - 1 - cycle
                row_out += unloads[chain][element_out].lower() if element_out >= 0 else "x"
            load_mem.append(row_in[::-1])      # bit 0 = chain 0
            unload_mem.append(row_out[::-1])
        pi_mem.append(pis[::-1])
        po_mem.append(pos.lower()[::-1])
    for name, rows in (("load", load_mem), ("unload", unload_mem), ("pi", pi_mem), ("po", po_mem)):
        with open(os.path.join(out, f"{name}.mem"), "w") as handle:
            handle.write("\n".join(rows) + "\n")

    module = check_scan.parse_verilog(netlist)["trk_lane"]
    declarations, connections = [], []
    for port in module.ports:
        width = len(module.port_bits[port])
        vector = f"[{width - 1}:0] " if port in module.vectors else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        declarations.append(f"  {kind} {vector}{port};")
        connections.append(f".{port}({port})")
    apply_pi = "\n".join(f"      {bit} = pi[{index}];" for index, bit in enumerate(inputs))
    read_po = "\n".join(f"      po[{index}] = {bit};" for index, bit in enumerate(outputs))
    holds = "\n".join(f"    {port} = {value};" for port, value in HOLDS.items())
    tb = f"""`timescale 1ns/1ps
module atpg_pattern_tb;
{chr(10).join(declarations)}
  trk_lane dut ({', '.join(connections)});
  localparam int PATTERNS = {len(chosen)}, LONGEST = {longest}, CHAINS = {count};
  localparam int PIS = {len(inputs)}, POS = {len(outputs)};
  reg [CHAINS-1:0] load_mem [0:PATTERNS*LONGEST-1];
  reg [CHAINS-1:0] unload_mem [0:PATTERNS*LONGEST-1];
  reg [PIS-1:0] pi_mem [0:PATTERNS-1];
  reg [POS-1:0] po_mem [0:PATTERNS-1];
  reg [PIS-1:0] pi;
  reg [POS-1:0] po;
  integer p, k, b, compared, failed;
  always #20 clk = ~clk;
  task automatic apply_inputs;
    begin
{apply_pi}
    end
  endtask
  task automatic read_outputs;
    begin
{read_po}
    end
  endtask
  initial begin
    $readmemb("{out}/load.mem", load_mem);
    $readmemb("{out}/unload.mem", unload_mem);
    $readmemb("{out}/pi.mem", pi_mem);
    $readmemb("{out}/po.mem", po_mem);
    clk = 0;
{holds}
    scan_en = 1;
    compared = 0;
    failed = 0;
    pi = 0;
    apply_inputs();
    scan_in = 0;
    for (p = 0; p < PATTERNS; p = p + 1) begin
      // load (and, from the second pattern on, unload the previous one)
      scan_en = 1;
      for (k = 0; k < LONGEST; k = k + 1) begin
        @(negedge clk);
        scan_in = load_mem[p*LONGEST + k];
        if (p > 0) begin
          #19;
          for (b = 0; b < CHAINS; b = b + 1)
            if (unload_mem[(p-1)*LONGEST + k][b] !== 1'bx) begin
              compared = compared + 1;
              if (scan_out[b] !== unload_mem[(p-1)*LONGEST + k][b]) begin
                failed = failed + 1;
                if (failed < 20) $display("unload mismatch: pattern %0d chain %0d shift %0d: got %b expected %b",
                                          p-1, b, k, scan_out[b], unload_mem[(p-1)*LONGEST + k][b]);
              end
            end
        end
      end
      // capture: inputs, outputs measured before the pulse, one clk pulse
      @(negedge clk);
      scan_en = 0;
      pi = pi_mem[p];
      apply_inputs();
      #15;
      read_outputs();
      for (b = 0; b < POS; b = b + 1)
        if (po_mem[p][b] !== 1'bx) begin
          compared = compared + 1;
          if (po[b] !== po_mem[p][b]) begin
            failed = failed + 1;
            if (failed < 20) $display("output mismatch: pattern %0d output %0d: got %b expected %b", p, b, po[b], po_mem[p][b]);
          end
        end
      @(posedge clk);
    end
    // unload the last pattern
    @(negedge clk);
    scan_en = 1;
    for (k = 0; k < LONGEST; k = k + 1) begin
      if (k > 0) @(negedge clk);
      #19;
      for (b = 0; b < CHAINS; b = b + 1)
        if (unload_mem[(PATTERNS-1)*LONGEST + k][b] !== 1'bx) begin
          compared = compared + 1;
          if (scan_out[b] !== unload_mem[(PATTERNS-1)*LONGEST + k][b]) begin
            failed = failed + 1;
            if (failed < 20) $display("unload mismatch: pattern %0d chain %0d shift %0d", PATTERNS-1, b, k);
          end
        end
    end
    $display("pattern simulation: %0d patterns, %0d values compared, %0d differ", PATTERNS, compared, failed);
    $finish;
  end
endmodule
"""
    tb_path = os.path.join(out, "atpg_pattern_tb.sv")
    with open(tb_path, "w") as handle:
        handle.write(tb)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell/verilog")
    sram = os.path.join(kit, "sg13g2_sram/verilog")
    command = ["poppy", "sim", "--top", "atpg_pattern_tb", "--timescale", "1ns/1ps", "-nospecify",
               "--threads", "4", "--build-threads", "4", "--cache", os.path.join(out, "poppy"),
               "-v", os.path.join(cells, "sg13g2_udp.v"), "-v", os.path.join(cells, "sg13g2_stdcell.v")]
    for model in ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                  "RM_IHPSG13_1P_256x48_c2_bm_bist.v"):
        command += ["-v", os.path.join(sram, model)]
    command += [tb_path, netlist]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(out, "poppy.log"), "w") as handle:
        handle.write(log)
    summary = [line for line in log.splitlines() if "mismatch" in line or line.startswith("pattern simulation")]
    if not any(line.startswith("pattern simulation") for line in summary):
        print(log[-3000:])
        raise SystemExit("PATTERN SIM: the simulation gave no result")
    if not quiet:
        print("\n".join(summary))
    return any(line.startswith("pattern simulation") and line.endswith(" 0 differ") for line in summary)


if __name__ == "__main__":
    sys.exit(main())
