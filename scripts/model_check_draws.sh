#!/usr/bin/env bash
# Runs the model check against a floating-point stitch on other draws of its scatterer scene and summarizes them.
#
# Each draw is a copy of tests/sbf_model_check.sv in which the seed of the scatterer scenes (32'hC0FFEE01) is
# replaced; nothing else of the check or the model changes. The weighted and weak scenes keep their own seeds.
# The summary gives, for each scatterer run of the check, how many draws met all of the check's limits, how
# many missed each limit, and the worst figures. It is the generator of the table in the model check's run record,
# section Other draws of the scatterer scene.
#
# With SLOPES set (four comma-separated reals, deg/bin, band 0 first), the copies also take these band slopes in
# place of the check's 0.0, 2.5, -1.5, 3.5.
#
# usage: [SLOPES="0.0, 0.5, -0.5, 0.5"] scripts/model_check_draws.sh OUT_DIR JOBS SEED_HEX [SEED_HEX ...]
# A draw whose build or run fails, or whose output lacks a line the summary reads, makes the script fail.
set -euo pipefail

[ $# -ge 3 ] || { echo "usage: $0 OUT_DIR JOBS SEED_HEX [SEED_HEX ...]" >&2; exit 2; }
out=$1; jobs=$2; shift 2
mkdir -p "$out"
grep -q "32'hC0FFEE01" tests/sbf_model_check.sv || { echo "FAIL: the check no longer holds the seed 32'hC0FFEE01" >&2; exit 1; }
slope_line="real band_slope \[4\] = '{0.0, 2.5, -1.5, 3.5};"
grep -q "$slope_line" tests/sbf_model_check.sv || { echo "FAIL: the check no longer holds its band slopes" >&2; exit 1; }
slopes=${SLOPES:-0.0, 2.5, -1.5, 3.5}
slope_edit="s/$slope_line/real band_slope [4] = '{$slopes};/"
[[ $slopes =~ ^-?[0-9.]+(,\ ?-?[0-9.]+){3}$ ]] || { echo "FAIL: SLOPES is not four reals" >&2; exit 2; }

run_one() {
  local seed=$1 dir=$out/$1
  mkdir -p "$dir"
  sed -e "s/32'hC0FFEE01/32'h$seed/g" -e "$slope_edit" tests/sbf_model_check.sv > "$dir/check.sv"
  grep -q "32'h$seed" "$dir/check.sv" && grep -qF "band_slope [4] = '{$slopes}" "$dir/check.sv" \
    || { echo "FAIL: draw $seed: the copy did not take the seed or the slopes" >&2; return 1; }
  verilator --binary --timing -j 2 --top-module sbf_model_check model/sbf_model_pkg.sv "$dir/check.sv" \
    -Mdir "$dir/obj" > "$dir/build.log" 2>&1 || { echo "FAIL: draw $seed did not build" >&2; return 1; }
  "$dir/obj/Vsbf_model_check" > "$dir/out.txt" 2>&1 || { echo "FAIL: draw $seed did not run" >&2; return 1; }
}
export -f run_one
export out slope_edit slopes

for seed in "$@"; do
  [[ $seed =~ ^[0-9A-Fa-f]{8}$ ]] || { echo "FAIL: seed $seed is not eight hex digits" >&2; exit 2; }
done
printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one {}'

python3 - "$out" "$slopes" "$@" <<'EOF'
import math, re, sys
out, slopes, seeds = sys.argv[1], sys.argv[2], sys.argv[3:]
# the check's limits (tests/sbf_model_check.sv); LAG_COUNT 1 scales them by 2.5
limits = dict(phase=4.0, slope=0.006, gain=0.2, error=-24.0, jmax=5.0, jrms=3.0)
runs = ["scatterers", "scatterers without noise", "scatterers reversed", "scatterers lag 1", "scatterers lag 3"]
line = re.compile(r"^(PASS|FAIL) (scatterers[a-z 0-9]*): phase ([\d.]+) deg, slope ([\d.]+) deg/bin, "
                  r"gain ([\d.]+) dB, error ([-\d.]+) dB, junction ([\d.]+)/([\d.]+) deg", re.M)
table = {r: [] for r in runs}
whole = 0
for s in seeds:
    text = open(f"{out}/{s}/out.txt").read()
    found = {m.group(2): m for m in line.finditer(text)}
    if set(found) != set(runs) or not re.search(r"^(PASS|FAIL) sbf_model_check", text, re.M):
        sys.exit(f"FAIL: draw {s} lacks a result line")
    whole += bool(re.search(r"^PASS sbf_model_check", text, re.M))
    for r in runs:
        m = found[r]
        table[r].append((s, m.group(1) == "PASS", *map(float, m.groups()[2:])))
print(f"{len(seeds)} draws, band slopes {slopes} deg/bin; the whole check passed on {whole}")
print("run | draws within the limits | missed phase, slope, gain, error, junction max, junction RMS | "
      "worst phase deg, slope deg/bin, gain dB, error dB | median phase deg")
for r in runs:
    scale = 2.5 if r.endswith("lag 1") else 1.0
    rows = table[r]
    miss = [0] * 6
    for _, ok, ph, sl, g, e, jm, jr in rows:
        for i, (v, lim) in enumerate([(ph, scale * limits["phase"]), (sl, scale * limits["slope"]), (g, limits["gain"]),
                                      (e, limits["error"] + 20 * math.log10(scale)), (jm, scale * limits["jmax"]),
                                      (jr, scale * limits["jrms"])]):
            miss[i] += v > lim
    phases = sorted(x[2] for x in rows)
    print(f"{r} | {sum(x[1] for x in rows)} of {len(rows)} | {', '.join(map(str, miss))} | "
          f"{max(phases):.1f}, {max(x[3] for x in rows):.5f}, {max(x[4] for x in rows):.3f}, "
          f"{max(x[5] for x in rows):.1f} | {phases[len(phases) // 2]:.1f}")
EOF
