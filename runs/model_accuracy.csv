view,corner,group,check,point,reference,reference_slack_ps,model_slack_ps,difference_ps,estimate
bank,SS,bank input,setup,u_bank7/commit_tag[15],flat,51.1,95.4,44.3,
bank,SS,bank input,setup,u_bank3/fill_valid,flat,59.5,76.9,17.4,
bank,SS,bank input,setup,u_bank7/commit_tag[9],flat,65.1,105.3,40.2,
bank,SS,bank input,setup,u_bank7/commit_tag[5],flat,66.1,108.6,42.5,
bank,SS,bank input,setup,u_bank7/commit_tag[23],flat,67.9,115.4,47.5,
bank,SS,bank input,hold,u_bank1/alloc_set[0],flat,168.5,172.7,4.2,
bank,SS,bank input,hold,u_bank1/alloc_valid,flat,168.5,182.7,14.2,
bank,SS,bank input,hold,u_bank0/flush,flat,177.7,189.4,11.7,
bank,SS,bank input,hold,u_bank1/snp_tag[22],flat,181.3,191.9,10.6,
bank,SS,bank input,hold,u_bank1/snp_set[0],flat,182.7,192.1,9.4,
bank,SS,bank output,setup,u_bank0/win_data[95],flat,49.7,60.4,10.7,
bank,SS,bank output,setup,u_bank0/win_data[156],flat,51.4,61.7,10.3,
bank,SS,bank output,setup,u_bank0/win_data[165],flat,51.8,61.0,9.2,
bank,SS,bank output,setup,u_bank0/win_data[108],flat,52.7,63.1,10.4,
bank,SS,bank output,setup,u_bank0/win_data[67],flat,53.0,62.6,9.6,
bank,SS,bank output,hold,u_bank1/ret_miss,flat,115.1,129.4,14.3,
bank,SS,bank output,hold,u_bank1/ret_way[0],flat,126.8,141.1,14.3,
bank,SS,bank output,hold,u_bank1/ret_way[1],flat,157.2,172.0,14.8,
bank,SS,bank output,hold,u_bank6/win_data[133],flat,203.0,367.3,164.3,
bank,SS,bank output,hold,u_bank6/win_data[240],flat,221.3,362.0,140.7,
bank,FF,bank input,setup,u_bank7/fill_data[8],flat,473.4,506.5,33.1,
bank,FF,bank input,setup,u_bank7/commit_tag[15],flat,479.4,506.5,27.1,
bank,FF,bank input,setup,u_bank3/commit_tag[15],flat,498.0,516.1,18.1,
bank,FF,bank input,setup,u_bank7/commit_tag[8],flat,501.6,526.7,25.1,
bank,FF,bank input,setup,u_bank7/commit_tag[9],flat,506.6,530.2,23.6,
bank,FF,bank input,hold,u_bank1/alloc_valid,flat,69.1,75.9,6.8,
bank,FF,bank input,hold,u_bank1/alloc_set[0],flat,87.7,85.8,-1.9,
bank,FF,bank input,hold,u_bank1/commit_valid,flat,98.1,107.2,9.1,
bank,FF,bank input,hold,u_bank1/alloc_way[0],flat,98.2,95.5,-2.7,
bank,FF,bank input,hold,u_bank1/snp_tag[4],flat,100.5,107.4,6.9,
bank,FF,bank output,setup,u_bank0/win_data[244],flat,474.8,478.8,4.0,
bank,FF,bank output,setup,u_bank0/win_data[129],flat,476.5,480.9,4.4,
bank,FF,bank output,setup,u_bank0/win_data[165],flat,479.3,483.8,4.5,
bank,FF,bank output,setup,u_bank0/win_data[65],flat,479.9,489.7,9.8,
bank,FF,bank output,setup,u_bank0/win_data[42],flat,480.6,485.7,5.1,
bank,FF,bank output,hold,u_bank1/ret_miss,flat,50.1,55.5,5.4,
bank,FF,bank output,hold,u_bank1/ret_way[0],flat,51.8,57.7,5.9,
bank,FF,bank output,hold,u_bank1/ret_way[1],flat,63.4,69.4,6.0,
bank,FF,bank output,hold,u_bank6/win_data[133],flat,96.4,198.0,101.6,
bank,FF,bank output,hold,u_bank6/win_mask[4],flat,100.7,139.2,38.5,
top,SS,fetch input,setup,fetch_req_va[37],routed top,134.2,183.1,48.9,
top,SS,fetch input,hold,fetch_req_va[37],routed top,146.8,195.0,48.2,
top,SS,fetch input,setup,fetch_req_va[31],routed top,135.2,184.4,49.2,
top,SS,fetch input,hold,fetch_req_va[31],routed top,145.8,193.5,47.7,
top,SS,fetch output,setup,fetch_rsp_data[12],routed top,229.0,218.5,-10.5,
top,SS,fetch output,hold,fetch_rsp_data[12],routed top,327.7,358.4,30.7,
top,SS,fetch output,setup,fetch_rsp_data[125],routed top,229.1,214.9,-14.2,
top,SS,fetch output,hold,fetch_rsp_data[125],routed top,331.6,364.2,32.6,
top,SS,fill input,setup,fill_data[78],routed top,221.6,270.1,48.5,
top,SS,fill input,hold,fill_data[78],routed top,193.3,242.4,49.1,
top,SS,fill input,setup,fill_data[45],routed top,224.8,272.9,48.1,
top,SS,fill input,hold,fill_data[45],routed top,189.2,237.8,48.6,
top,SS,fill output,setup,fill_credit,routed top,355.1,343.9,-11.2,
top,SS,fill output,hold,fill_credit,routed top,263.0,301.1,38.1,
top,SS,snoop input,setup,snoop_valid,routed top,274.3,321.6,47.3,
top,SS,snoop input,hold,snoop_valid,routed top,139.6,186.9,47.3,
top,SS,snoop input,setup,snoop_addr[25],routed top,280.6,327.4,46.8,
top,SS,snoop input,hold,snoop_addr[25],routed top,133.2,180.2,47.0,
top,SS,snoop output,setup,snoop_rsp_hit,routed top,363.3,352.0,-11.3,
top,SS,snoop output,hold,snoop_rsp_hit,routed top,247.9,285.3,37.4,
top,SS,snoop output,setup,snoop_rsp_valid,routed top,446.3,432.1,-14.2,
top,SS,snoop output,hold,snoop_rsp_valid,routed top,183.9,220.2,36.3,
top,SS,ITLB tag input,setup,itlb_ptag[21],routed top,132.3,178.3,46.0,
top,SS,ITLB tag input,hold,itlb_ptag[21],routed top,125.0,171.4,46.4,
top,SS,ITLB tag input,setup,itlb_ptag[7],routed top,135.3,181.0,45.7,
top,SS,ITLB tag input,hold,itlb_ptag[7],routed top,113.9,159.9,46.0,
top,SS,AXI input,setup,s_axi_araddr[3],routed top,476.3,547.4,71.1,
top,SS,AXI input,hold,s_axi_araddr[3],routed top,91.2,138.6,47.4,
top,SS,AXI input,setup,s_axi_araddr[11],routed top,476.4,547.5,71.1,
top,SS,AXI input,hold,s_axi_araddr[11],routed top,82.7,128.3,45.6,
top,SS,AXI output,setup,s_axi_bvalid,routed top,1183.1,1168.8,-14.3,
top,SS,AXI output,hold,s_axi_bvalid,routed top,152.7,200.7,48.0,
top,SS,AXI output,setup,s_axi_rdata[1],routed top,1183.2,1168.9,-14.3,
top,SS,AXI output,hold,s_axi_rdata[1],routed top,152.2,197.3,45.1,
top,FF,fetch input,setup,fetch_req_va[37],routed top,354.2,381.0,26.8,
top,FF,fetch input,hold,fetch_req_va[37],routed top,52.4,79.9,27.5,
top,FF,fetch input,setup,fetch_req_va[31],routed top,354.7,381.7,27.0,
top,FF,fetch input,hold,fetch_req_va[31],routed top,51.8,79.3,27.5,
top,FF,fetch output,setup,fetch_rsp_data[125],routed top,399.0,392.7,-6.3,
top,FF,fetch output,hold,fetch_rsp_data[125],routed top,181.1,200.0,18.9,
top,FF,fetch output,setup,fetch_rsp_data[12],routed top,413.5,408.5,-5.0,
top,FF,fetch output,hold,fetch_rsp_data[12],routed top,168.1,186.1,18.0,
top,FF,fill input,setup,fill_data[78],routed top,447.1,473.5,26.4,
top,FF,fill input,hold,fill_data[78],routed top,81.6,108.8,27.2,
top,FF,fill input,setup,fill_data[45],routed top,448.5,474.7,26.2,
top,FF,fill input,hold,fill_data[45],routed top,80.8,107.9,27.1,
top,FF,fill output,setup,fill_credit,routed top,532.5,526.8,-5.7,
top,FF,fill output,hold,fill_credit,routed top,113.3,131.9,18.6,
top,FF,snoop input,setup,snoop_valid,routed top,480.0,506.0,26.0,
top,FF,snoop input,hold,snoop_valid,routed top,45.1,72.0,26.9,
top,FF,snoop input,setup,snoop_addr[25],routed top,484.0,509.7,25.7,
top,FF,snoop input,hold,snoop_addr[25],routed top,42.2,68.9,26.7,
top,FF,snoop output,setup,snoop_rsp_hit,routed top,530.5,524.8,-5.7,
top,FF,snoop output,hold,snoop_rsp_hit,routed top,113.4,131.7,18.3,
top,FF,snoop output,setup,snoop_rsp_valid,routed top,564.6,558.4,-6.2,
top,FF,snoop output,hold,snoop_rsp_valid,routed top,84.0,103.8,19.8,
top,FF,ITLB tag input,setup,itlb_ptag[21],routed top,319.2,344.5,25.3,
top,FF,ITLB tag input,hold,itlb_ptag[21],routed top,41.7,68.0,26.3,
top,FF,ITLB tag input,setup,itlb_ptag[14],routed top,320.9,346.1,25.2,
top,FF,ITLB tag input,hold,itlb_ptag[14],routed top,40.2,66.4,26.2,
top,FF,AXI input,setup,s_axi_araddr[3],routed top,945.5,980.7,35.2,
top,FF,AXI input,hold,s_axi_araddr[3],routed top,39.6,62.8,23.2,
top,FF,AXI input,setup,s_axi_araddr[11],routed top,945.8,980.9,35.1,
top,FF,AXI input,hold,s_axi_araddr[11],routed top,37.1,59.8,22.7,
top,FF,AXI output,setup,s_axi_rdata[1],routed top,1288.9,1282.7,-6.2,
top,FF,AXI output,hold,s_axi_rdata[1],routed top,67.7,86.9,19.2,
top,FF,AXI output,setup,s_axi_bvalid,routed top,1289.0,1282.7,-6.3,
top,FF,AXI output,hold,s_axi_bvalid,routed top,66.7,87.0,20.3,
