#!/usr/bin/env bash
# usage: flow/flash_image.sh --golden FILE --upgrade FILE --out FILE
# FILE is a nextpnr-ecp5 --textcfg configuration (.config) or a bitstream (.bit)
set -euo pipefail

golden=""
upgrade=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --golden) golden=$2; shift 2 ;;
    --upgrade) upgrade=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "flash_image.sh: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ -z "$golden" ] || [ -z "$upgrade" ] || [ -z "$out" ]; then
  echo "flash_image.sh: --golden, --upgrade and --out are required" >&2
  exit 2
fi
for input in "$golden" "$upgrade"; do
  if [ ! -s "$input" ]; then
    echo "flash_image.sh: input $input is missing or empty" >&2
    exit 1
  fi
done

work=$(dirname "$out")/flash_image.work
mkdir -p "$work"

# bitstreams, each pointing at the other image
pack() {
  local input=$1 bootaddr=$2 bit=$3
  case "$input" in
    *.config)
      if ! ecppack --bootaddr "$bootaddr" "$input" "$bit" > "$bit.log" 2>&1; then
        echo "flash_image.sh: ecppack failed on $input, see $bit.log" >&2
        exit 1
      fi ;;
    *.bit) [ "$input" -ef "$bit" ] || cp "$input" "$bit" ;;
    *) echo "flash_image.sh: $input is neither a .config nor a .bit file" >&2; exit 1 ;;
  esac
}
pack "$golden" 0x400000 "$work/golden.bit"
pack "$upgrade" 0 "$work/upgrade.bit"

# ecpmulti writes the golden image at 0 and the upgrade at 0x400000, sets the
# next boot address of each to the other and stops at the end of the upgrade
if ! ecpmulti --flashsize 128 --input "$work/golden.bit" --input "$work/upgrade.bit" \
    --address 0x400000 --output "$out" > "$work/ecpmulti.log" 2>&1; then
  echo "flash_image.sh: ecpmulti failed, see $work/ecpmulti.log" >&2
  exit 1
fi

# the rest of the 16 MB, the boot record sector included, is erased flash
flash_bytes=16777216
size=$(stat -c %s "$out")
if [ "$size" -gt 8388608 ]; then
  echo "flash_image.sh: the images end at $size, past the upgrade region" >&2
  exit 1
fi
head -c $((flash_bytes - size)) /dev/zero | tr '\000' '\377' >> "$out"

python3 - "$out" <<'EOF'
import sys

data = open(sys.argv[1], "rb").read()
problems = []
if len(data) != 16 * 1024 * 1024:
    problems.append(f"size {len(data)} bytes, not 16 MB")
for name, start in (("golden", 0x000000), ("upgrade", 0x400000)):
    # a bitstream opens with its comment block and then the preamble
    found = data.find(b"\xff\xff\xbd\xb3", start, start + 0x1000)
    if found < 0:
        problems.append(f"no {name} bitstream preamble in the first 4 KB after 0x{start:06x}")
if data.find(b"\xff\xff\xbd\xb3", 0x1000, 0x400000) >= 0:
    problems.append("a second preamble inside the golden region")
if data[0x3F0000:0x400000].count(0xFF) != 0x10000:
    problems.append("the last sector of the golden region is not erased, so the golden image is too large")
if data[0x800000:] != b"\xff" * (len(data) - 0x800000):
    problems.append("flash above 0x800000 is not erased")
for problem in problems:
    print(f"flash_image.sh: {problem}", file=sys.stderr)
sys.exit(1 if problems else 0)
EOF
echo "flash_image.sh: wrote $out"
