import re

# a partition's chain, or a top chain: a segment of the top's flops and then one partition chain
HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (top )?flops (\d+)(?: partition (\S+) chain (\d+))?$")


class ChainListError(Exception):
    pass


def read(path, partition_path=None):
    try:
        text = open(path).read()
    except OSError:
        raise ChainListError(f"missing chain list {path}")
    chains = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        header = HEADER.match(line.strip())
        last = chains[-1] if chains else None
        if header:
            index, port_in, port_out, top, flops, instance, inner = header.groups()
            if not int(index) == int(port_in) == int(port_out) == len(chains) or (top is None) != (instance is None):
                raise ChainListError(f"{path}:{number}: chain out of order or on other ports: {line.strip()}")
            chains.append({"flops": int(flops), "listed": 0, "inverting": 0,
                           "partition": (instance, int(inner)) if instance else None, "entered": False,
                           "domains": set()})
        elif last and words[0] == "lockup" and len(words) == 3:
            last["domains"].add(words[2])
        elif last and words[0] == "flop" and len(words) == 4 and words[3] == "inverting":
            last["domains"].add(words[2])
            last["listed"] += 1
            last["inverting"] += 1
        elif (last and last["partition"] and words == ["partition", last["partition"][0], f"scan_in[{last['partition'][1]}]"]
              and not last["entered"]):
            last["entered"] = True
        else:
            raise ChainListError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not chains:
        raise ChainListError(f"{path} lists no chain")

    inner_chains = None
    for index, chain in enumerate(chains):
        if chain["listed"] != chain["flops"]:
            raise ChainListError(f"{path}: chain {index} counts {chain['flops']} flops and lists {chain['listed']}")
        if not chain["partition"]:
            continue
        if not chain["entered"]:
            raise ChainListError(f"{path}: chain {index} never enters {chain['partition'][0]}")
        if partition_path is None:
            raise ChainListError(f"{path}: chain {index} runs through {chain['partition'][0]}, and no partition chain list is given")
        inner_chains = inner_chains or read(partition_path)
        instance, inner = chain["partition"]
        if inner >= len(inner_chains):
            raise ChainListError(f"{path}: chain {index} enters chain {inner} of {instance}, which has {len(inner_chains)}")
        chain["flops"] += inner_chains[inner]["flops"]
        chain["inverting"] += inner_chains[inner]["inverting"]
        chain["domains"] |= inner_chains[inner]["domains"]
    return chains
