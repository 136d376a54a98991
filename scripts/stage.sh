#!/usr/bin/env bash
# Flow stage by content
set -euo pipefail

# Arguments: stamp folder, stage name, -a STAGE, -i PATH, -o FILE, then -- and the command
stamps=$1
name=$2
shift 2
after=()
inputs=()
outputs=()
while (($#)) && [[ $1 != -- ]]; do
  case $1 in
    -a) after+=("$2") ;;
    -i) inputs+=("$2") ;;
    -o) outputs+=("$2") ;;
    *) echo "stage $name: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done
if [[ ${1:-} != -- ]]; then
  echo "stage $name: no command after --" >&2
  exit 2
fi
shift
mkdir -p "$stamps"

# Hash the command, the inputs and the stages before; the checkout's own path counts as '.'
hash_inputs() {
  local stage path word
  printf 'command'
  for word in "$@"; do
    printf ' %q' "${word//$PWD/.}"
  done
  printf '\n'
  for stage in "${after[@]}"; do
    if [[ ! -f $stamps/$stage.sha256 ]]; then
      echo "stage $name: stage $stage has not finished" >&2
      return 1
    fi
    printf 'after %s %s\n' "$stage" "$(cat "$stamps/$stage.sha256")"
  done
  for path in "${inputs[@]}"; do
    if [[ -d $path ]]; then
      # Count the folder's tracked files only, so that caches beside them don't matter
      if [[ -z $(git ls-files -- "$path") ]]; then
        echo "stage $name: input folder $path holds no tracked file" >&2
        return 1
      fi
      git ls-files -z -- "$path" | LC_ALL=C sort -z | xargs -0 -r sha256sum
    elif [[ -f $path ]]; then
      sha256sum "$path"
    else
      echo "stage $name: input $path is missing" >&2
      return 1
    fi
  done
}
listing=$(hash_inputs "$@")
hash=$(sha256sum <<<"$listing" | cut -d' ' -f1)

# Skip a stage whose inputs and outputs are as its last finished run left them.
# Dates are not compared, because the checkout is laid anew in every session.
done_before=1
[[ -f $stamps/$name.sha256 && $(cat "$stamps/$name.sha256") == "$hash" ]] || done_before=0
for file in "${outputs[@]}"; do
  [[ -f $file ]] || done_before=0
done
if ((done_before)); then
  echo "stage $name: inputs unchanged since it finished, skipped"
  exit 0
fi

# Take outputs that are already there as this stage's own, in a scratch build only
if [[ ${STAGE_ADOPT:-0} == 1 ]]; then
  for file in "${outputs[@]}"; do
    [[ -f $file ]] || { echo "stage $name: cannot adopt, $file is missing" >&2; exit 1; }
  done
  echo "$hash" >"$stamps/$name.sha256"
  echo "stage $name: existing outputs adopted without a run"
  exit 0
fi

# Run it, and stamp it only when it finishes
rm -f "$stamps/$name.sha256"
printf '%s\n' "$listing" >"$stamps/$name.inputs"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo none)
if git diff --quiet HEAD 2>/dev/null; then tree=clean; else tree=modified; fi
echo "stage $name: started at $(date -u +%FT%TZ), commit $commit ($tree)"
start=$SECONDS
"$@"
seconds=$((SECONDS - start))
echo "$hash" >"$stamps/$name.sha256"
echo "$name,$commit,$tree,$(date -u +%FT%TZ),$seconds" >>"$stamps/durations.csv"
echo "stage $name: finished in $seconds s"
