#!/bin/sh
set -eu
work=$1
old=$2
new=$3
verdicts=$4
shift 4
libraries=""
for library in "$@"; do
    libraries="$libraries${libraries:+, }'$library'"
done

# eqcheck refuses a path through a symbolic link and inputs in its own folder. The work folder is emptied, so it
# must be a folder of the build below the current one.
case $work in
/* | *..*) echo "cone_proof.sh: work folder $work is not below the build"; exit 5 ;;
esac
build=$(realpath -m build)
work=$(realpath -m "$work")
case $work in
"$build"/?*) ;;
*) echo "cone_proof.sh: work folder $work is not below the build"; exit 5 ;;
esac
rm -rf "$work"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"
verdicts=$(realpath -m "$verdicts")
: > "$verdicts"
cd "$work"

outputs() {
    sed -nE 's/^ *output (o[0-9]+);$/\1/p' in/new.v
}

# ROUNDS
# The first round is one sweep that lists the outputs that seem to differ or are left open, and these leave both
# sides as changed. Every later round is a full proof of what is left: a pass proves it equal, a counterexample
# takes the refuted output out for another round, and no answer leaves the rest undecided, which the patch then
# treats as changed.
remove() {
    for output in $1; do
        printf '%s\t%s\n' "$output" "$2" >> "$verdicts"
    done
    [ -n "$1" ] || return 0
    for side in old new; do
        python3 -c '
import re, sys
gone = set(sys.argv[3:])
text = open(sys.argv[1]).read()
head, body = text.split(");\n", 1)
name, ports = head.split("(", 1)
ports = [port.strip() for port in ports.split(",") if port.strip() not in gone]
lines = [line for line in body.split("\n")
         if not re.match(r"\s*(output|assign) (o\d+)\b", line) or re.match(r"\s*\w+ (o\d+)", line).group(1) not in gone]
open(sys.argv[2], "w").write(name + "(" + ", ".join(ports) + ");\n" + "\n".join(lines))' \
            in/$side.v in/$side.next.v $1
        mv in/$side.next.v in/$side.v
    done
}
listed() {
    python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
names = set()
if sys.argv[2] == "points":
    for reason in report.get("reasons", []):
        names |= {item.split()[-1] for item in reason.get("objects", []) if (item.split()[0] == "differs") == (sys.argv[3] == "differs")}
else:
    comparison = report.get("comparison", {})
    if comparison.get("difference_kind") == "refuted":
        names = {item["golden"] for item in comparison.get("differences", [])}
    names |= {item["golden"] for item in report.get("diagnosis", {}).get("failing", []) if "values" in item}
print(" ".join(sorted(names)))' "$@"
}
tools=$OLDPWD/tools
round=0
while [ -n "$(outputs)" ] && [ $round -lt ${CONE_PROOF_ROUNDS:-40} ]; do
    round=$((round + 1))
    search=all
    [ $round -gt 1 ] || [ "${CONE_PROOF_SWEEP:-yes}" = no ] || search=points
    cat > job_$round.yaml <<JOB
input_paths: ['in/old.v', 'in/new.v']
verilog_design1_top: eco_cones
verilog_design2_top: eco_cones
liberty_files: [$libraries]
report_json: report_$round.json
search: $search
control_rule: off
budget_wall_s: ${CONE_PROOF_BUDGET:-900}
threads: ${THREADS:-4}
JOB
    status=0
    eqcheck --config job_$round.yaml > round_$round.log 2>&1 || status=$?
    case $status.$search in
    0.*)
        outputs | sed 's/$/\tequal/' >> "$verdicts"
        break
        ;;
    [12].points)
        differing=$(listed report_$round.json points differs)
        open=$(listed report_$round.json points open)
        if [ -z "$differing$open" ]; then
            tail -5 round_$round.log
            exit 5
        fi
        remove "$differing" different
        remove "$open" undecided
        ;;
    1.all)
        differing=$(listed report_$round.json all)
        if [ -z "$differing" ]; then
            outputs | sed 's/$/\tundecided/' >> "$verdicts"
            break
        fi
        remove "$differing" different
        ;;
    2.all)
        outputs | sed 's/$/\tundecided/' >> "$verdicts"
        break
        ;;
    *)
        tail -5 round_$round.log
        exit 5
        ;;
    esac
done
if [ -n "$(outputs)" ] && ! grep -q "$(outputs | head -1)	" "$verdicts"; then
    outputs | sed 's/$/\tundecided/' >> "$verdicts"
fi
printf 'cone proof: %s rounds, %s equal, %s different, %s undecided\n' "$round" \
    "$(grep -c 'equal$' "$verdicts" || true)" "$(grep -c 'different$' "$verdicts" || true)" \
    "$(grep -c 'undecided$' "$verdicts" || true)"
