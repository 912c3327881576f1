#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import scan_chains  # noqa: E402


def verilog_name(net):
    return net + ' ' if net.startswith('\\') else net


def set_pin(text, instance, pin, net):
    header = re.search(r'(?m)^\s*\w+\s+' + re.escape(verilog_name(instance)) + r'\s*\(', text)
    end = text.index(';', header.end())
    connection = '.' + pin + '(' + verilog_name(net) + ')'
    body = re.sub(r'\.' + pin + r'\((?:\\\S+ |[^()]*)\)', lambda match: connection, text[header.end():end], count=1)
    return text[:header.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description='Write a copy of a netlist with broken scan chains.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--liberty', action='append', required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        scan_chains.read_liberty(path, cells)
    netlist = scan_chains.read_netlist(args.netlist)
    graph = scan_chains.Graph(netlist, cells)
    clocks = ['clk'] * 8 + ['reg_clk']
    owner, cache, failures = {}, {}, []
    chains = [scan_chains.trace(graph, index, clock, owner, cache, failures) for index, clock in enumerate(clocks)]
    for index, needed in ((0, 12), (3, 101), (5, 201), (6, 302), (8, 12)):
        if not chains[index] or len(chains[index]) < needed:
            sys.exit(f'chain {index} of the good netlist is broken or shorter than {needed} flip-flops')

    with open(args.netlist) as handle:
        text = handle.read()

    def scan_input(flop):
        return graph.net(flop, 'SCD')

    def output(flop):
        return graph.net(flop, 'Q')

    # CHAIN 3 CUT
    # The flip-flop's scan input is looped back from its own output, as before stitching.
    cut = chains[3][100]
    text = set_pin(text, cut, 'SCD', output(cut))

    # CHAINS 0 AND 8 EXCHANGE A FLIP-FLOP
    core, port = chains[0][10], chains[8][10]
    core_next, port_next = chains[0][11], chains[8][11]
    core_in, port_in = scan_input(core), scan_input(port)
    core_next_in, port_next_in = scan_input(core_next), scan_input(port_next)
    text = set_pin(text, core, 'SCD', port_in)
    text = set_pin(text, port, 'SCD', core_in)
    text = set_pin(text, core_next, 'SCD', port_next_in)
    text = set_pin(text, port_next, 'SCD', core_next_in)

    # CHAIN 5 INVERTED
    inverted = chains[5][200]
    inverter = 'sg13g2_inv_1 scan_bad_inverter (.A(' + verilog_name(scan_input(inverted)) + '), .Y(scan_bad_inverted));\n'
    text = set_pin(text, inverted, 'SCD', 'scan_bad_inverted')
    text = text.replace('\n wire ', '\n wire scan_bad_inverted;\n wire ', 1)
    text = text.replace('\nendmodule', '\n ' + inverter + 'endmodule', 1)

    # CHAIN 6 SKIPS A FLIP-FLOP
    skipped, skipped_next = chains[6][300], chains[6][301]
    text = set_pin(text, skipped_next, 'SCD', scan_input(skipped))
    text = set_pin(text, skipped, 'SCD', output(skipped))

    with open(args.output, 'w') as handle:
        handle.write(text)
    print(f'cut chain 3 at {cut}')
    print(f'exchanged {core} of chain 0 and {port} of chain 8')
    print(f'inverted chain 5 before {inverted}')
    print(f'chain 6 skips {skipped}')


if __name__ == '__main__':
    main()
