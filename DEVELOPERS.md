# Working on Toadfish-GEMV

## Build folder

Every target writes under `build/`. A full build of the three releases holds
about 15 GB, and release 1.0 alone takes about three hours to route, so
`build/` is best a link to a folder that outlives the checkout:

    mkdir -p /var/cache/toadfish/keep
    ln -s /var/cache/toadfish/keep build

The link is not committed, so CI and a fresh clone start empty. A later
checkout that links the same folder resumes from it: each stage has a stamp
that hashes the contents of its inputs and settings (never their dates or
paths), and a stage runs again only when its stamp changes. A folder copied
from another clone is taken as built for the same reason. Two makes must not
run in one build folder at a time.

## Threads

Placement and routing repeat exactly only at one thread count. `NUM_CORES`
defaults to 8, the count that built every release, and `make threads` prints
the count that each stage's log records. The checks of `make signoff` run at
`CHECK_CORES` (7), beside the build lane, so the whole target stays within 15
cores. Their results do not depend on the thread count.

## Releases

| Target | Builds and checks |
|---|---|
| `make signoff` | releases 1.0, 1.1 and 1.2, each with its sign-off run and own checks |
| `make signoff-1.1` | release 1.1 (building 1.0 first if needed) |
| `make signoff-1.2` | release 1.2 (building 1.0 and 1.1 first if needed) |

The files of a signed-off release are not edited: release 1.1 and 1.2 are
ECO scripts on the previous release's final database, and any change to a
file that a release's stamps hash rebuilds that release and every later one.

`make -n` is not safe on these targets, since make runs every recipe line
that calls `$(MAKE)` even then.
