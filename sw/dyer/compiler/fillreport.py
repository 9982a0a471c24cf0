# ---------------------------------------------------------------------------
# fillreport.py : fill figures as plain text
# ---------------------------------------------------------------------------

from .compile import FULL_LIMITS as LIMITS

NEEDS = (("trans_entries", "TRANS entries"), ("state_ids", "state ids"),
         ("action_ids", "ids with actions"),
         ("root_rows", "ROOT rows"), ("class_maps", "class maps"), ("aux_words", "AUX words"),
         ("action_lists", "action lists"))


def fill_text(fill, seconds):
    lines = [f"# {fill['generator']} fill report", f"# {fill['command']}", ""]
    lines.append(f"rules                {fill['rules']:>8}")
    lines.append(f"groups               {fill['groups']:>8}")
    lines.append(f"connection classes   {fill['connection_classes']:>8}")
    lines.append(f"TRANS entries        {fill['trans_entries_total']:>8}")
    lines.append(f"dense equivalent     {fill['dense_entries_total']:>8}")
    lines.append(f"table writes         {fill['writes']:>8}")
    sharing = fill["map_sharing"]
    lines.append(f"class maps, all      {sharing['maps']:>8}")
    lines.append(f"map joins            {sharing['joins']:>8}  estimated "
                 f"{sharing['join_entries']} entries")
    if "reserve" in sharing:
        lines.append(f"maps left free       {sharing['reserve']:>8}  for live updates")
    if fill.get("reserve_refused"):
        lines.append(f"  reserve refused    {'; '.join(fill['reserve_refused'])}")
    if "pinned_groups" in sharing:
        lines.append(f"running maps read    {sharing['loaded_maps']:>8}  "
                     f"{sharing['loaded_reads']} of them finer than needed")
    rows = fill["action_rows"]
    lines.append(f"action states/row    {rows['after'][0]:>4} {rows['after'][1]:>3}  from "
                 f"{rows['before'][0]} {rows['before'][1]}, costing {rows['entries']} entries")
    parity = fill["address_parity"]
    lines.append(f"even-odd entries     {parity['after']:>8}  from {parity['before']}, "
                 f"{parity['swaps']} class swaps")
    lines.append(f"compile time (s)     {seconds:>8}")
    layout = " + ".join("{" + ",".join(map(str, pairs)) + "}" for pairs in fill["layout"])
    lines.append(f"pair layout          {layout}")
    for refused in fill["layouts_refused"]:
        lines.append(f"  refused            {refused}")
    lines.append("")

    names = ["pairs " + ",".join(map(str, home["pairs"])) for home in fill["bins"]]
    lines.append("per lane-pair set     " + "".join(f"{name:>14}" for name in names)
                 + "     limit")
    for key, label in (("trans_entries", "TRANS entries/lane"), ("state_ids", "state ids"),
                       ("action_words", "ACTION words"), ("root_rows", "ROOT rows"),
                       ("class_maps", "class maps"), ("aux_words", "AUX words"),
                       ("action_lists", "action lists")):
        limit = LIMITS.get("action_ids" if key == "action_words" else key, "")
        lines.append(f"{label:<22}" + "".join(f"{b[key]:>14}" for b in fill["bins"])
                     + f"{limit:>10}")
    lines.append("")

    lines.append("lane  TRANS entries  state ids  groups")
    for lane in fill["lanes"]:
        lines.append(f"{lane['lane']:>4}  {lane['trans_entries']:>13}  {lane['state_ids']:>9}  "
                     f"{lane['groups']:>6}")
    lines.append("")

    full = fill["full_replication"]
    lines.append(f"full replication     {'yes' if full['fits'] else 'no':>8}")
    if full["refused"]:
        lines.append(f"  refused            {full['refused']}")
    lines.append("all groups on one pair     needs     limit      over")
    for key, label in NEEDS:
        need = full["needs"][key]
        limit = full["limits"][key]
        over = need - limit if need > limit else ""
        lines.append(f"{label:<22}{need:>10}{limit:>10}{over:>10}")
    lines.append("")

    lines.append("group  states  merged  row 1  entries  one row  classes  maps  actions  depth  "
                 "zones  longest  noskip  lanes  rules  selected by")
    for g in fill["group_detail"]:
        lines.append(f"{g['group']:>5}  {g['states']:>6}  {g['merged']:>6}  "
                     f"{g['row1_states']:>5}  {g['entries']:>7}  {g['entries_one_row']:>7}  "
                     f"{g['byte_classes']:>7}  {g['maps']:>4}  {g['action_states']:>7}  "
                     f"{g['depth']:>5}  {g['zones']:>5}  {g['longest']:>7}  {g['noskip']:>6}  "
                     f"{g['lanes']:>#5x}  {g['rules']:>5}  {'; '.join(g['where'])}")
    lines.append("")

    lines.append("class  lanes")
    for klass, lanes in sorted(fill["replication_lanes"].items(), key=lambda kv: int(kv[0])):
        lines.append(f"{klass:>5}  {lanes:>5}")
    lines.append("")

    prefilter = fill["prefilter"]
    lines.append(f"prefilter fragments  {prefilter['fragments']:>8}")
    lines.append(f"words in use         {prefilter['words_used']:>8}  of 4096")
    lines.append(f"words with 2 groups  {prefilter['words_two_groups']:>8}")
    lines.append(f"words for all (63)   {prefilter['words_all_groups']:>8}")
    if "selfcheck" in fill:
        check = fill["selfcheck"]
        lines.append("")
        lines.append(f"self-check payloads  {check['payloads']:>8}")
        lines.append(f"self-check symbols   {check['symbols']:>8}")
        lines.append(f"self-check reports   {check['reports']:>8}")
    return "\n".join(lines) + "\n"
