#!/bin/sh
set -eu

name=$1
model=$2
expect=$3
shift 3
out=${MODEL_OUT:-build/model}
threads=${MODEL_THREADS:-4}
rumur=${RUMUR:-rumur}
cc=${CC:-cc}

if ! command -v "$rumur" >/dev/null 2>&1; then
    echo "model: $rumur not found (Debian: apt-get install -y rumur)" >&2
    exit 2
fi
if ! command -v "$cc" >/dev/null 2>&1; then
    echo "model: C compiler $cc not found" >&2
    exit 2
fi

mkdir -p "$out"
src="model/$model.m"
gen="$out/$name.m"
cp "$src" "$gen.tmp"
for kv in "$@"; do
    key=${kv%%=*}
    val=${kv#*=}
    if ! grep -q "^  $key *: [0-9]*; *-- cfg" "$gen.tmp"; then
        echo "model: $key has no '-- cfg' line in $src" >&2
        rm -f "$gen.tmp"
        exit 2
    fi
    sed -i "s/^\(  $key *: \)[0-9]*;\( *-- cfg\)/\1$val;\2/" "$gen.tmp"
done
mv "$gen.tmp" "$gen"

"$rumur" --quiet --threads "$threads" --pack-state off \
    --output "$out/$name.c" "$gen"
"$cc" -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

start=$(date +%s)
set +e
"$out/$name" >"$out/$name.log" 2>&1
rc=$?
set -e
secs=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
error=$( (grep -A2 'error trace for the error' "$out/$name.log" | tail -n 1;
          grep 'not hit$' "$out/$name.log") | sed 's/^[[:space:]]*//' | head -n 1)

if [ "$expect" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
        result=PASS
    else
        result=FAIL
    fi
else
    if [ "$rc" -ne 0 ] && printf '%s\n' "$error" | grep -qF -- "$expect"; then
        result=PASS
    else
        result=FAIL
    fi
fi

line="model $name ($model $*): $result, ${states:-?} states, ${secs} s"
if [ -n "$error" ]; then
    line="$line, verifier: $error"
fi
echo "$line"
echo "$line" >>"$out/summary.txt"
[ "$result" = PASS ]
