#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh  eqcheck jobs of the slice partition
# ----------------------------------------------------------------------------

# tools/eqcheck/run.sh rtl  SYNTH.v STAGES RTL_FILES..
# tools/eqcheck/run.sh scan SYNTH.v NETLIST.v|NETLIST.odb
set -eu

job=$1
synth=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real folder behind build/ with its inputs in in/.
work=$(readlink -f build)/eq/sf_slice_$job
rm -rf "$work"
mkdir -p "$work/in"

case $job in
rtl)
    stages=$1
    shift
    libs=""
    for vt in RVT LVT SLVT; do
        for group in INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                     SEQ_${vt}_SS_nldm_220123.lib; do
            libs="$libs --lib $lib_dir/asap7sc7p5t_$group"
        done
    done
    gatesyn ref --top sf_slice $libs --lib "$lib_dir/fakeram_256x128.lib" --threads 4 \
        -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1
    cp "$synth" "$work/in/net.v"
    cp -r "$stages" "$work/in/stages"

    # An x, undriven net or full_case in the RTL may take any value.
    golden_x=free
    if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
        golden_x=dont_care
    fi
    sed -e "s|@LIB@|$lib_dir|g" -e "s|@GOLDEN_X@|$golden_x|" "$here/sf_slice_rtl.yaml" > "$work/job.yaml"
    ;;
scan)
    netlist=$1
    case $netlist in
    *.odb)
        printf 'read_db %s\nwrite_verilog %s\n' "$(readlink -f "$netlist")" "$work/scan.v" > "$work/write.tcl"
        laypnr -exit -no_init -threads 4 "$work/write.tcl" > "$work/write.log" 2>&1
        netlist=$work/scan.v
        ;;
    esac
    python3 "$here/drop_ports.py" "$synth" "$work/in/synth.v" scan_out
    python3 "$here/drop_ports.py" "$netlist" "$work/in/net.v" scan_out
    sed -e "s|@LIB@|$lib_dir|g" "$here/sf_slice_scan.yaml" > "$work/job.yaml"
    ;;
*)
    echo "run.sh: the job is rtl or scan" >&2
    exit 2
    ;;
esac

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|diagnosis' run.log || tail -5 run.log
exit $status
