#!/bin/sh
# ------------------------------------------------------------------------------
# mutate.sh : broken copies of the time accumulator
# ------------------------------------------------------------------------------

set -eu

source_file=$1
output_folder=$2

mutate() {
    name=$1
    expression=$2
    mkdir -p "$output_folder/$name"
    sed "$expression" "$source_file" > "$output_folder/$name/pdv_time_copy.sv"

    # every mutant must differ from the source in exactly one line
    changed=$(diff "$source_file" "$output_folder/$name/pdv_time_copy.sv" | grep -c '^<' || true)
    if [ "$changed" != 1 ]; then
        echo "mutate.sh: mutant $name changed $changed lines, expected 1" >&2
        exit 1
    fi
}

mutate middle  's/middle_next <= now\[48:34\] + 15.d1;/middle_next <= now[48:34] + 15'"'"'d2;/'
mutate top     's/top_next    <= now\[63:49\] + 15.d1;/top_next    <= now[63:49] + 15'"'"'d2;/'
mutate compare 's/now\[48:34\] == 15.h7FFF/now[48:34] == 15'"'"'h7FFE/'
mutate stage   "s/stage_q <= '0;/stage_q <= '1;/"
