#!/bin/sh
# eqcheck run in a job folder that holds in/ref.v, in/placed.v and in/stages.
# eqcheck refuses paths through links, so it runs in the real folder.
set -e
job_dir=$(realpath "$1")
top=${TOP:-cbc_bank}
libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$libs|" "$(dirname "$0")/job.yaml" > "$job_dir/job.yaml"
cd "$job_dir"
eqcheck --config job.yaml
