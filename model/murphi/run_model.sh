#!/bin/sh
# usage: run_model.sh MODEL VARIANT BUILD_DIR LIMIT THREADS [EXPECTED_ERROR]
model=$1
variant=$2
build=$3
limit=$4
threads=$5
expected=$6
name=$build/$model.v$variant

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL $model variant $variant: $tool not found (rumur is the Debian package rumur)" >&2
    exit 1
  fi
done

mkdir -p $build
sed "s/^  VARIANT: [0-9]*;/  VARIANT: $variant;/" model/murphi/$model.m > $name.m
grep -q "^  VARIANT: $variant;" $name.m || { echo "FAIL $model: no VARIANT constant" >&2; exit 1; }
rumur --quiet --threads $threads --output $name.c $name.m || { echo "FAIL $model: rumur" >&2; exit 1; }
cc -std=c11 -O2 -mcx16 -o $name $name.c -lpthread || { echo "FAIL $model: cc" >&2; exit 1; }

start=$(date +%s)
timeout $limit $name > $name.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' $name.log | tail -1)
error=$(sed -n '/error trace for/{n;n;p;q}' $name.log | sed 's/^[[:space:]]*//')
echo "$model variant $variant: exit $status, $seconds s, ${states:-no count}${error:+, $error}" | tee -a $build/model.rpt

if [ $status -eq 124 ]; then
  echo "FAIL $model variant $variant: past the $limit s limit" >&2
  exit 1
fi
if [ "$variant" = 0 ]; then
  if [ $status -ne 0 ] || ! grep -q '^[[:space:]]*No error found' $name.log; then
    echo "FAIL $model: see $name.log" >&2
    exit 1
  fi
else
  if [ $status -ne 1 ] || ! grep -q "$expected" $name.log; then
    echo "FAIL $model variant $variant: expected '$expected', see $name.log" >&2
    exit 1
  fi
fi
