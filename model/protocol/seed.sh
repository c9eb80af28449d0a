model=$1
fault=$2
source=$3
build=$4
name=$build/${model}_fault$fault

sed "s/^  FAULT: 0;/  FAULT: $fault;/" $source/$model.m > $name.m
rumur --threads 2 --deadlock-detection stuttering $name.m -o $name.c
cc -std=c11 -O2 -mcx16 -o $name $name.c -lpthread
timeout 300 $name > $name.log 2>&1

# The fault must end in an error trace, not in a pass or a time-out.
if grep -q "error trace for the error" $name.log; then
  echo "$model fault $fault found: $(grep -A2 'error trace for the error' $name.log | tail -1)"
else
  echo "$model fault $fault NOT found"
  exit 1
fi
