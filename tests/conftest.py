import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))


def lost_synack_session():
    """A flow whose data segment waits for the odd end's offset. With the DUT dropping the SYN-ACK (pair 0,
    direction 1, frame 0), the odd end has sent but is not done."""
    from tgen_model.flows import Session
    from tgen_model.frames import ACK, PSH, SYN

    session = Session(seed=11)
    flow = session.flow(0, 40)
    syn = flow.send(0, SYN, at=100, options=flow.syn_options(0))
    flow.send(1, SYN | ACK, peer=syn, delay=40, options=flow.syn_options(1))
    data = flow.send(0, ACK | PSH, payload=100, delay=2500)
    flow.send(1, ACK, peer=data, delay=40)
    return session, data
