#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutant_proofs.sh   eqcheck proofs of mutated modules against the RTL
# ----------------------------------------------------------------------------

set -uo pipefail

table=${MUTANT_TABLE:-tests/mutants/proofs.txt}
threads=${MUTANT_THREADS:-4}
budget=${MUTANT_BUDGET_S:-600}
width=${DATA_WIDTH:?DATA_WIDTH is not set}
library=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

if [ -z "${MUTANT_DIR:-}" ]; then
  echo "FAIL  MUTANT_DIR is not set"
  exit 2
fi
if [ ! -s "$table" ]; then
  echo "FAIL  no proof table at $table"
  exit 2
fi

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so each proof runs in the real folder with its inputs in in/
root=$(pwd)
work=$(readlink -f "$MUTANT_DIR")
rm -rf "$work"
mkdir -p "$work"

# Writes the job of one proof: golden reference against candidate netlist
job() {
  local folder=$1 golden=$2 candidate=$3 top=$4 claim=$5 name=$6
  {
    echo "input_paths:"
    echo "  - ['in/$golden.v', 'in/$golden.v.boxes']"
    echo "  - ['in/$candidate.v', 'in/$golden.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: ['$library']"
    echo "coarse_cells: true"
    echo "golden_x: free"
    echo "clock: ['clk']"
    case $claim in
      paired) echo "mode: strict"; echo "registers: paired" ;;
      free)   echo "mode: strict"; echo "registers: free" ;;
      reset)  echo "mode: reset"; echo "registers: free"; echo "reset: {rst_n: 0}"; echo "reset_cycles: 1" ;;
    esac
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "report_json: $name.json"
    echo "log_file: $name.log"
  } > "$folder/$name.yaml"
}

# Runs one job; prints its exit status
prove() {
  local folder=$1 name=$2 status=0
  (cd "$folder" && eqcheck --config "$name.yaml" > "$name.out" 2>&1) || status=$?
  echo "$status"
}

failed=0
count=0
while read -r name patch source top claim expected; do
  case $name in ''|\#*) continue ;; esac
  count=$((count + 1))
  folder=$work/$name
  mkdir -p "$folder/in"

  case $claim in paired|free|reset) ;; *)
    echo "FAIL  $name: unknown claim $claim"; failed=1; continue ;;
  esac
  case $expected in equal|different) ;; *)
    echo "FAIL  $name: unknown expectation $expected"; failed=1; continue ;;
  esac

  # The mutated copy of the module
  parameters=""
  [ "$top" = fft ] && parameters="DATA_WIDTH=$width"
  mkdir -p "$folder/tree/$(dirname "$source")"
  cp "$source" "$folder/tree/$source"
  if ! patch -s -p1 -d "$folder/tree" --input="$root/$patch" > "$folder/patch.log" 2>&1; then
    echo "FAIL  $name: $patch does not apply (see $folder/patch.log)"; failed=1; continue
  fi
  mutant=$folder/tree/$source
  if cmp -s "$source" "$mutant"; then
    echo "FAIL  $name: the patch changed nothing"; failed=1; continue
  fi

  # References of the original and of the mutant, and the mutant's netlist
  ok=1
  for side in original mutant; do
    file=$source
    [ $side = mutant ] && file=$mutant
    gatesyn ref --top "$top" ${parameters:+-G "$parameters"} -o "$folder/in/$side.v" \
      --findings "$folder/$side.findings" "$file" > "$folder/ref_$side.log" 2>&1 || ok=0
  done
  MODULE_THREADS=$threads MODULE_TOP=$top MODULE_PARAMETERS=$parameters MODULE_SOURCE=$mutant \
    MODULE_NETLIST=$folder/in/netlist.v gatesyn tools/module_synth.tcl > "$folder/synth.log" 2>&1 || ok=0
  if [ $ok -eq 0 ] || [ ! -s "$folder/in/netlist.v" ]; then
    echo "FAIL  $name: a reference or the netlist was not written (see $folder)"; failed=1; continue
  fi

  # The netlist must be the mutant before it says anything of the original
  job "$folder" mutant netlist "$top" "$claim" self
  self=$(prove "$folder" self)
  if [ "$self" != 0 ]; then
    echo "FAIL  $name: the netlist is not proved equal to the mutant (exit $self, see $folder/self.out)"
    failed=1; continue
  fi

  job "$folder" original netlist "$top" "$claim" proof
  status=$(prove "$folder" proof)
  verdict=$(grep -h -m 1 -o 'Verdict: [A-Z-]*' "$folder/proof.out" || echo "no verdict")
  if [ "$expected" = equal ] && [ "$status" = 0 ]; then
    echo "PASS  $name: equal to the original ($claim), $verdict"
  elif [ "$expected" = different ] && [ "$status" = 1 ]; then
    why=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['why'])" "$folder/proof.json" 2>/dev/null || echo "")
    echo "PASS  $name: differs from the original ($claim), $why"
  else
    echo "FAIL  $name: expected $expected ($claim), eqcheck exit $status, $verdict (see $folder/proof.out)"
    failed=1
  fi
done < "$table"

if [ $count -eq 0 ]; then
  echo "FAIL  no proof in $table"
  exit 2
fi
echo "$count proofs, $([ $failed -eq 0 ] && echo all as expected || echo FAILED)"
exit $failed
