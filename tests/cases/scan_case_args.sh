# Arguments of the scan cases, sourced with them: LEVEL WORK_DIR NETLIST...
# Sets level, work, first (the netlist that the case changes), rest (the other
# netlists, as an array) and project, and makes the work folder.
level=$1
work=$2
shift 2
first=$1
shift
rest=("$@")
project=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
mkdir -p "$work"
